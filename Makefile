# Riesa-TSS build

# Speed grade: 800mhz, the release grade, or 1ghz. Both grades run the same
# scripts from their own settings file into their own build folder, and the
# 1 GHz grade's configurations carry the suffix _1ghz.
GRADE ?= 800mhz
GRADE_SETTINGS := flow/grades/$(GRADE).tcl
ifeq ($(GRADE),800mhz)
GRADE_SUFFIX :=
BUILD        := build
else
GRADE_SUFFIX := _$(GRADE)
BUILD        := build/$(GRADE)
endif
# The compact derivative (release 1.5) lays revision 2 out again at the 800
# MHz grade in a smaller outline. Its constraints and designs are the 800 MHz
# grade's, which SOURCE_SUFFIX names; its configurations, build folder and
# layout settings (flow/grades/compact.tcl, read over the 800 MHz grade's)
# are its own.
ifeq ($(GRADE),compact)
SOURCE_SUFFIX :=
else
SOURCE_SUFFIX := $(GRADE_SUFFIX)
endif
ifeq ($(wildcard $(GRADE_SETTINGS)),)
$(error no settings file $(GRADE_SETTINGS) for grade $(GRADE))
endif

# Bump map of the top: the grade's settings may name one of their own
TOP_BUMP_MAP := $(or $(shell sed -n 's/^set bump_map //p' $(GRADE_SETTINGS)),flow/riesa_tss/bumps.csv)

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/eco.mk

SIGNOFF := signoff
PYTHON  := python3

.DEFAULT_GOAL := all
.PHONY: all synth model bench signoff-early signoff ci FORCE

all: synth bench finish

# Files that a level's description names
design_files = $(shell $(PYTHON) scripts/design_field.py designs/$(1).json $(2))

# Synthesis of one level: $(1) level, $(2) reset pins, $(3) hardened blocks,
# $(4) their Liberty
#
# A stage runs when the content stamp of its inputs changes. It writes its
# netlist through a work folder and replaces the result only when the text
# differs, so the layout stages that follow see a new date only on a real
# change.
define synth_rules
$(1)_SYNTH        := $(BUILD)/$(1)/synth
$(1)_SYNTH_INPUTS := designs/$(1).json $$(call design_files,$(1),files) $(SYNTH_SCRIPT) tools/tools.mk \
                     $$(wildcard constraints/$(1)/*.sdc constraints/$(1)/*.tcl) /opt/signoff/sdc.tcl $(4) \
                     $$(wildcard constraints/$(1)$(SOURCE_SUFFIX)/*.sdc constraints/$(1)$(SOURCE_SUFFIX)/*.tcl) \
                     $(GRADE_SETTINGS)

$$($(1)_SYNTH)/inputs.stamp: FORCE $(4)
	@scripts/stamp.sh $$@ $$($(1)_SYNTH_INPUTS) -- $(SYNTH_VERSION) $(THREADS) $(2) $(3)

$$($(1)_SYNTH)/done: $$($(1)_SYNTH)/inputs.stamp
	@echo "synth: $(1)"
	@$(PYTHON) scripts/design_field.py designs/$(1).json files > $$($(1)_SYNTH)/files.txt
	@rm -rf $$($(1)_SYNTH)/work
	@$(SYNTH_RUN) $(1) $$($(1)_SYNTH)/work $$($(1)_SYNTH)/files.txt constraints/$(1)$(SOURCE_SUFFIX)/func.sdc \
	  $(THREADS) "$(2)" "$(3)" "$(4)" $(GRADE_SETTINGS) > $$($(1)_SYNTH)/synth.log 2>&1 || { tail -20 $$($(1)_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-040|flavours" $$($(1)_SYNTH)/synth.log
	@cmp -s $$($(1)_SYNTH)/work/$(1).v $$($(1)_SYNTH)/$(1).v || cp $$($(1)_SYNTH)/work/$(1).v $$($(1)_SYNTH)/$(1).v
	@$(PYTHON) scripts/cell_counts.py $$($(1)_SYNTH)/$(1).v > $$($(1)_SYNTH)/cell_counts.txt
	@touch $$@

$$($(1)_SYNTH)/$(1).v: $$($(1)_SYNTH)/done
	@test -f $$@ || cp $$($(1)_SYNTH)/work/$(1).v $$@
endef

# The top is built against the placed partition's timing view, so that its
# clamps and relays see the partition's real arrival times
ifneq ($(GRADE),compact)
$(eval $(call synth_rules,tss_partition,rst_n,,))
$(eval $(call synth_rules,riesa_tss,rst_n ctl_rst_n,tss_partition,$(PARTITION_LIB)))
else
# The compact's netlists are revision 2's, which eco/eco.mk synthesizes from
# the patched copy, the top against the compact partition's placed view.
# Each is copied where the layout and the own checks read a level's netlist,
# and replaced only when its text differs.
define compact_synth_rules
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/eco1/$(1)/synth/$(1).v
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || cp $$< $$@
	@cp $(BUILD)/eco1/$(1)/synth/files.txt $$(@D)/files.txt
endef
$(eval $(call compact_synth_rules,tss_partition))
$(eval $(call compact_synth_rules,riesa_tss))
endif

synth: $(BUILD)/tss_partition/synth/tss_partition.v $(BUILD)/riesa_tss/synth/riesa_tss.v

# Protocol models, outside CI
model:
	model/run.sh

# Testbench runs on the simulator
BENCH_DESIGN := designs/riesa_tss$(SOURCE_SUFFIX).json
BENCH_INPUTS := $(BENCH_DESIGN) $(call design_files,riesa_tss,files) \
                $(call design_files,riesa_tss,bench.files) $(wildcard rtl/macros/*.sv) \
                scripts/bench.py $(SIM_RUN)

$(BUILD)/bench/inputs.stamp: FORCE
	@scripts/stamp.sh $@ $(BENCH_INPUTS) -- $(SIM_VERSION)

$(BUILD)/bench/done: $(BUILD)/bench/inputs.stamp
	$(PYTHON) scripts/bench.py $(BENCH_DESIGN) $(BUILD)/bench $(SIM_RUN)
	@touch $@

bench: $(BUILD)/bench/done

# Early sign-off: the placed partition, and the top's synthesized netlist
PARTITION_PLACED := $(BUILD)/tss_partition/place/3_global_place

signoff-early: $(PARTITION_PLACED).odb $(BUILD)/riesa_tss/synth/riesa_tss.v
	$(SIGNOFF) run signoff/tss_partition$(GRADE_SUFFIX).toml -j $(THREADS) --early $(PARTITION_PLACED).def \
	  --out build/signoff/tss_partition$(GRADE_SUFFIX).early
	$(SIGNOFF) run signoff/riesa_tss$(GRADE_SUFFIX).toml -j $(THREADS) --early $(BUILD)/riesa_tss/synth/riesa_tss.v \
	  --out build/signoff/riesa_tss$(GRADE_SUFFIX).early

# Equivalence of the placed partition with its RTL
$(BUILD)/tss_partition/equiv/placed.v: $(PARTITION_PLACED).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE=3_global_place NETLIST_OUT=$@ $(tss_partition_RUN) -log $(@D)/write_netlist.log scripts/write_netlist.tcl

equiv-tss_partition: $(BUILD)/tss_partition/equiv/placed.v $(BUILD)/tss_partition/synth/done
	THREADS=$(THREADS) $(EQUIV_RUN) tss_partition $(BUILD)/tss_partition/synth/files.txt $< \
	  $(BUILD)/tss_partition/equiv/work clk $(BUILD)/tss_partition/synth/work/stages

# Placement checks of the partition: macros and supplies
check-placed-tss_partition: $(PARTITION_PLACED).odb scripts/check_placed.tcl
	STAGE=3_global_place $(tss_partition_RUN) -log $(BUILD)/tss_partition/place/check_placed.log scripts/check_placed.tcl

# The placement checks must fail on a moved macro and on an open supply pin
check-placed-mutants-tss_partition: $(PARTITION_PLACED).odb scripts/check_placed.tcl
	@for mutation in macro supply; do \
	  if CHECK_MUTATION=$$mutation STAGE=3_global_place $(tss_partition_RUN) \
	       -log $(BUILD)/tss_partition/place/check_placed_$$mutation.log scripts/check_placed.tcl > /dev/null 2>&1; then \
	    echo "check-placed: passed with a $$mutation mutation"; exit 1; \
	  else \
	    echo "check-placed: fails with a $$mutation mutation, as it must"; \
	  fi; \
	done

.PHONY: equiv-tss_partition check-placed-tss_partition check-placed-mutants-tss_partition

# Feed points of the top's bumps, for sign-off's drop analysis
# Feed points of the grade's bump map
TOP_BUMPS    := signoff/riesa_tss$(GRADE_SUFFIX).bumps.toml
$(TOP_BUMPS): $(BUILD)/riesa_tss/final/riesa_tss.def $(TOP_BUMP_MAP) scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $< --bumps $(TOP_BUMP_MAP) --out $@

# Full sign-off of both levels of both revisions, partition first, outside
# CI. SIGNOFF_FLAGS passes options, such as --record to write the figures to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
ifeq ($(GRADE),compact)
# The compact derivative: its two levels, then every own check on them
signoff: finish $(TOP_BUMPS) eco1-source
	$(SIGNOFF) run signoff/tss_partition$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/riesa_tss$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) GRADE=$(GRADE) checks
else
signoff: finish $(TOP_BUMPS) eco1-source synth-eco1 finish-eco1
	$(SIGNOFF) run signoff/tss_partition$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/riesa_tss$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/tss_partition$(GRADE_SUFFIX)_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/riesa_tss$(GRADE_SUFFIX)_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) GRADE=$(GRADE) checks
	$(MAKE) GRADE=$(GRADE) checks-eco1
endif

# Sign-off configurations of the compact derivative, from the 800 MHz grade's
compact-configs:
	$(PYTHON) scripts/compact_config.py
check-compact-configs:
	$(PYTHON) scripts/compact_config.py --check

.PHONY: compact-configs check-compact-configs

# Targets of the 1 GHz grade: make finish-1ghz is make GRADE=1ghz finish
GRADE_TARGETS := synth bench place cts route finish signoff signoff-early checks check-floorplan \
                 check-scan-shift check-flat-timing check-ir-rails handoff synth-eco1 bench-eco1 finish-eco1 \
                 checks-eco1
$(addsuffix -1ghz,$(GRADE_TARGETS)):
	$(MAKE) GRADE=1ghz $(@:-1ghz=)

# Targets of the compact derivative: make signoff-compact is make GRADE=compact signoff
COMPACT_TARGETS := place cts route finish signoff checks check-floorplan check-scan-shift check-flat-timing \
                   check-ir-rails handoff bench-eco1
$(addsuffix -compact,$(COMPACT_TARGETS)):
	$(MAKE) GRADE=compact $(@:-compact=)

.PHONY: $(addsuffix -1ghz,$(GRADE_TARGETS)) $(addsuffix -compact,$(COMPACT_TARGETS))

# Landing checks
ci:
	scripts/ci.sh

FORCE:

# The compact's top estimates the partitions' hold plus lag at their ready
# pins, and checks its lag window against it, before its first tree
ifeq ($(GRADE),compact)
$(riesa_tss_LAYOUT)/5_1_clock_tree.odb: $(READY_LAG_ESTIMATE)
endif
