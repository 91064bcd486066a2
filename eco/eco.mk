# Revision 2 (ECO 1): the patched copy of the RTL and bench

ECO1         := eco/eco1.json
ECO1_PATCH   := eco/eco1.patch
ECO1_INPUTS  := $(ECO1) eco/eco1.patch $(sort $(wildcard rtl/*.sv tb/*.sv)) scripts/eco_source.py
ECO1_SRC     := $(BUILD)/eco1/src
ECO1_REV1    := $(BUILD)/eco1/bench_on_rev1
ECO1_DESIGNS := $(BUILD)/eco1/designs

$(BUILD)/eco1/src.stamp: FORCE
	@scripts/stamp.sh $@ $(ECO1_INPUTS)
$(ECO1_SRC)/applied: $(BUILD)/eco1/src.stamp
	$(PYTHON) scripts/eco_source.py $(ECO1) --out $(ECO1_SRC)
	@touch $@

# The patched bench beside revision 1's RTL, which it must fail
$(ECO1_REV1)/applied: $(BUILD)/eco1/src.stamp
	$(PYTHON) scripts/eco_source.py $(ECO1) --out $(ECO1_REV1) --bench-only
	@touch $@

# Descriptions of the changed levels, read from the patched copy
$(ECO1_DESIGNS)/%_eco1.json: designs/%.json $(ECO1) scripts/eco_design.py $(ECO1_SRC)/applied
	$(PYTHON) scripts/eco_design.py $(ECO1) $< --source $(ECO1_SRC) --out $@
$(ECO1_DESIGNS)/%_rev1.json: designs/%.json $(ECO1) scripts/eco_design.py $(ECO1_REV1)/applied
	$(PYTHON) scripts/eco_design.py $(ECO1) $< --source $(ECO1_REV1) --out $@

eco1-source: $(ECO1_SRC)/applied $(foreach level,tss_partition riesa_tss,$(ECO1_DESIGNS)/$(level)$(SOURCE_SUFFIX)_eco1.json)

# Patched bench on the patched RTL, and on revision 1's RTL, where it must fail
ECO1_BENCH_DESIGN := $(ECO1_DESIGNS)/riesa_tss$(SOURCE_SUFFIX)_eco1.json
$(BUILD)/eco1/bench/inputs.stamp: FORCE $(ECO1_BENCH_DESIGN)
	@scripts/stamp.sh $@ $(ECO1_BENCH_DESIGN) $(ECO1_INPUTS) $(wildcard rtl/macros/*.sv) scripts/bench.py $(SIM_RUN) -- $(SIM_VERSION)
$(BUILD)/eco1/bench/done: $(BUILD)/eco1/bench/inputs.stamp
	$(PYTHON) scripts/bench.py $(ECO1_BENCH_DESIGN) $(BUILD)/eco1/bench $(SIM_RUN)
	@touch $@
bench-eco1: $(BUILD)/eco1/bench/done

# The patched bench's new and changed tests on revision 1's RTL, where each
# must fail. A test outside the sign-off list runs by name. The report beside
# the runs gives each test's first error lines.
ECO1_REV1_TESTS  := registers same_position power_cycle draw_state tiles power_good_31 power_good_32 row_order
ECO1_REV1_DESIGN := $(ECO1_DESIGNS)/riesa_tss$(SOURCE_SUFFIX)_rev1.json
ECO1_REV1_BENCH  := $(BUILD)/eco1/bench_rev1
$(ECO1_REV1_BENCH)/inputs.stamp: FORCE $(ECO1_REV1_DESIGN)
	@scripts/stamp.sh $@ $(ECO1_REV1_DESIGN) $(ECO1_INPUTS) $(wildcard rtl/macros/*.sv) scripts/bench.py \
	  scripts/eco_rev1_bench.py $(SIM_RUN) -- $(SIM_VERSION) $(ECO1_REV1_TESTS)
$(ECO1_REV1_BENCH)/done: $(ECO1_REV1_BENCH)/inputs.stamp
	$(PYTHON) scripts/eco_rev1_bench.py $(ECO1_REV1_DESIGN) $(ECO1_REV1_BENCH) $(SIM_RUN) $(ECO1_REV1_TESTS)
	@touch $@
bench-eco1-rev1: $(ECO1_REV1_BENCH)/done

# Mutants of the patch's changed RTL lines, each of which the sign-off runs
# of the patched bench must catch
eco1-mutants:
	$(PYTHON) scripts/eco_mutants.py $(ECO1_PATCH) --design designs/riesa_tss$(SOURCE_SUFFIX).json \
	  --out $(BUILD)/eco1/mutants --jobs 3

.PHONY: eco1-source bench-eco1 bench-eco1-rev1 eco1-mutants

# Synthesis of the patched RTL, as it stands: the netlist that equivalence
# compares each changed layout with. $(1) level, $(2) reset pins, $(3)
# hardened blocks, $(4) their Liberty.
define eco1_synth_rules
$(1)_ECO1_SYNTH  := $(BUILD)/eco1/$(1)/synth
$(1)_ECO1_DESIGN := $(ECO1_DESIGNS)/$(1)_eco1.json
$(1)_ECO1_SYNTH_INPUTS = $$($(1)_ECO1_DESIGN) $(ECO1_INPUTS) $(SYNTH_SCRIPT) tools/tools.mk \
                         $$(wildcard constraints/$(1)/*.sdc constraints/$(1)/*.tcl) /opt/signoff/sdc.tcl $(4) \
                         $$(wildcard constraints/$(1)$(SOURCE_SUFFIX)/*.sdc constraints/$(1)$(SOURCE_SUFFIX)/*.tcl) \
                         $(GRADE_SETTINGS)

$$($(1)_ECO1_SYNTH)/inputs.stamp: FORCE $$($(1)_ECO1_DESIGN) $(4)
	@scripts/stamp.sh $$@ $$($(1)_ECO1_SYNTH_INPUTS) -- $(SYNTH_VERSION) $(THREADS) $(2) $(3)

$$($(1)_ECO1_SYNTH)/done: $$($(1)_ECO1_SYNTH)/inputs.stamp
	@echo "synth: $(1), revision 2"
	@$(PYTHON) scripts/design_field.py $$($(1)_ECO1_DESIGN) files > $$($(1)_ECO1_SYNTH)/files.txt
	@rm -rf $$($(1)_ECO1_SYNTH)/work
	@$(SYNTH_RUN) $(1) $$($(1)_ECO1_SYNTH)/work $$($(1)_ECO1_SYNTH)/files.txt constraints/$(1)$(SOURCE_SUFFIX)/func.sdc \
	  $(THREADS) "$(2)" "$(3)" "$(4)" $(GRADE_SETTINGS) > $$($(1)_ECO1_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $$($(1)_ECO1_SYNTH)/synth.log; exit 1; }
	@cmp -s $$($(1)_ECO1_SYNTH)/work/$(1).v $$($(1)_ECO1_SYNTH)/$(1).v || cp $$($(1)_ECO1_SYNTH)/work/$(1).v $$($(1)_ECO1_SYNTH)/$(1).v
	@touch $$@

$$($(1)_ECO1_SYNTH)/$(1).v: $$($(1)_ECO1_SYNTH)/done
	@test -f $$@ || cp $$($(1)_ECO1_SYNTH)/work/$(1).v $$@
endef

$(eval $(call eco1_synth_rules,tss_partition,rst_n,,))
$(eval $(call eco1_synth_rules,riesa_tss,rst_n ctl_rst_n,tss_partition,$(PARTITION_LIB)))

synth-eco1: $(BUILD)/eco1/tss_partition/synth/tss_partition.v $(BUILD)/eco1/riesa_tss/synth/riesa_tss.v

.PHONY: synth-eco1

# Layout stages of revision 2, on the rebuilt release layout of each level:
# the edits, the routing of the edited nets alone, the routed database and
# the final views. $(1) level, $(2) extra inputs of its stages (the changed
# partition's views, for the top), $(3) blocks of its GDS.
ECO1_PARTITION_FINAL := $(BUILD)/eco1/tss_partition/final
ECO1_PARTITION_LIBS  := $(foreach corner,slow fast typical,$(ECO1_PARTITION_FINAL)/tss_partition_$(corner).lib)
tss_partition_ECO1_VIEWS :=
riesa_tss_ECO1_VIEWS     := PARTITION_LEF=$(ECO1_PARTITION_FINAL)/tss_partition.lef \
                            PARTITION_LIB=$(ECO1_PARTITION_FINAL)/tss_partition_slow.lib PARTITION_VIEWS=$(ECO1_PARTITION_FINAL)

define eco1_level_rules
$(1)_ECO1       := $(BUILD)/eco1/$(1)/layout
$(1)_ECO1_FINAL := $(BUILD)/eco1/$(1)/final
$(1)_ECO1_EDITS := eco/eco1_$(1)$(GRADE_SUFFIX).edits
$(1)_ECO1_RUN    = ECO_DIR=$$($(1)_ECO1) ECO_EDITS=$$($(1)_ECO1_EDITS) $$($(1)_LAYOUT_RUN) 
$(1)_ECO1_FINAL_RUN = LEVEL=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PLACE_DIR=$$($(1)_PLACE) \
                NETLIST=$$($(1)_NETLIST) SDC=$$($(1)_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS) \
                LAYOUT_DIR=$$($(1)_ECO1) FINAL_DIR=$$($(1)_ECO1_FINAL) ECO_DIR=$$($(1)_ECO1) $$($(1)_ECO1_VIEWS) \
                PNR_HOOKS=$(PNR_HOOKS) PNR_THREADS=$(LAYOUT_THREADS) EXTRACTOR="$(EXTRACTOR)" \
                $(PNR) $(PNR_FLAGS) -threads $(LAYOUT_THREADS)

# Edits on the released routed database
$$($(1)_ECO1)/1_edit.stamp: FORCE $$($(1)_LAYOUT)/9_recovery.odb
	@scripts/stamp.sh $$@ $$($(1)_LAYOUT)/9_recovery.stamp $$($(1)_ECO1_EDITS) flow/common/eco_edit.tcl
$$($(1)_ECO1)/1_edit.odb: $$($(1)_ECO1)/1_edit.stamp
	mkdir -p $$(@D)
	$$($(1)_ECO1_RUN) -log $$(@D)/1_edit.log flow/common/eco_edit.tcl

# The edited nets routed in a session of their own, every other wire held,
# and spliced into the edited DEF
$$($(1)_ECO1)/2_route.stamp: FORCE $$($(1)_ECO1)/1_edit.odb $(2)
	@scripts/stamp.sh $$@ $$($(1)_ECO1)/1_edit.stamp flow/common/eco_route.tcl scripts/def_splice.py $(PNR_HOOKS) $(2)
$$($(1)_ECO1)/2_route.def: $$($(1)_ECO1)/2_route.stamp
	ECO_DEF=$$($(1)_ECO1)/1_edit.def ECO_NETS=$$($(1)_ECO1)/edited_nets.txt ECO_ROUTED_DEF=$$($(1)_ECO1)/2_route_session.def \
	  $$($(1)_ECO1_FINAL_RUN) -log $$($(1)_ECO1)/2_route.log flow/common/eco_route.tcl
	$$(PYTHON) scripts/def_splice.py splice --edited $$($(1)_ECO1)/1_edit.def --routed $$($(1)_ECO1)/2_route_session.def \
	  --nets $$($(1)_ECO1)/edited_nets.txt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --drc $$($(1)_ECO1)/reports/eco_route.drc.rpt --out $$@ --report $$($(1)_ECO1)/reports/2_route.rpt

# The routed database, then the final database, netlist, parasitics and spare list
$$($(1)_ECO1)/2_route.odb: $$($(1)_ECO1)/2_route.def flow/common/eco_import.tcl
	$$($(1)_ECO1_FINAL_RUN) -log $$($(1)_ECO1)/2_import.log flow/common/eco_import.tcl
$$($(1)_ECO1_FINAL)/$(1).def: $$($(1)_ECO1)/2_route.odb flow/common/eco_finish.tcl flow/common/eco_spares.tcl $(2)
	mkdir -p $$(@D)
	$$($(1)_ECO1_FINAL_RUN) -log $$($(1)_ECO1)/3_finish.log flow/common/eco_finish.tcl

$$($(1)_ECO1_FINAL)/$(1).gds: $$($(1)_ECO1_FINAL)/$(1).def flow/common/stream.py $(3)
	$(KLAYOUT) -zz -r flow/common/stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=$(1) \
	  -rd def_file=$$< -rd blocks="$(3)" -rd gds_file=$$@ > $$($(1)_ECO1)/3_stream.log 2>&1 \
	  || { tail -20 $$($(1)_ECO1)/3_stream.log; exit 1; }
	@tail -3 $$($(1)_ECO1)/3_stream.log

# The changed layout's base layers, which must be the release's
$$($(1)_ECO1_FINAL)/$(1).digest: $$($(1)_ECO1_FINAL)/$(1).def scripts/base_digest.py
	$$(PYTHON) scripts/base_digest.py $$< --design $(1)$(GRADE_SUFFIX) --out $$@ --listing $$($(1)_ECO1_FINAL)/$(1).instances

# Picture of the change: the edited nets and used spares highlighted. The
# highlight needs the GUI's selection, so the session runs the GUI offscreen.
runs/pictures/$(1)$(GRADE_SUFFIX)_eco1_route.png: $$($(1)_ECO1_FINAL)/$(1).def flow/common/eco_picture.tcl
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$$< PICTURE=$$@ PICTURE_NETS=$$($(1)_ECO1)/edited_nets.txt \
	  PICTURE_SPARES=$$($(1)_ECO1_FINAL)/$(1)_spares.csv PARTITION_LEF=$(ECO1_PARTITION_FINAL)/tss_partition.lef \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -log $$($(1)_ECO1)/picture.log flow/common/eco_picture.tcl
	@grep -q "^Picture: " $$($(1)_ECO1)/picture.log

finish-eco1-$(1): $$($(1)_ECO1_FINAL)/$(1).def $$($(1)_ECO1_FINAL)/$(1).gds $$($(1)_ECO1_FINAL)/$(1).digest \
                  runs/pictures/$(1)$(GRADE_SUFFIX)_eco1_route.png

.PHONY: finish-eco1-$(1)
endef

$(eval $(call eco1_level_rules,tss_partition,,))
$(eval $(call eco1_level_rules,riesa_tss,$(ECO1_PARTITION_FINAL)/tss_partition.lef $(ECO1_PARTITION_LIBS),$(ECO1_PARTITION_FINAL)/tss_partition.gds))

# Timing views of the changed partition, one session for each corner
$(ECO1_PARTITION_FINAL)/tss_partition_%.lib: $(ECO1_PARTITION_FINAL)/tss_partition.def flow/common/timing_view.tcl
	CORNER=$* VIEW_STAGE=2_route VIEW_SPEF=$(ECO1_PARTITION_FINAL)/tss_partition.spef VIEW_DIR=$(ECO1_PARTITION_FINAL) \
	  $(tss_partition_ECO1_FINAL_RUN) -log $(tss_partition_ECO1)/3_view_$*.log flow/common/timing_view.tcl
$(ECO1_PARTITION_FINAL)/tss_partition.lef: $(ECO1_PARTITION_FINAL)/tss_partition.def

finish-eco1: finish-eco1-tss_partition $(ECO1_PARTITION_LIBS) finish-eco1-riesa_tss

# Sign-off configurations of the changed levels, from revision 1's
eco1-configs:
	$(PYTHON) scripts/eco_config.py $(ECO1)

# Fail when a committed configuration is out of step with its source
check-eco1-configs:
	$(PYTHON) scripts/eco_config.py $(ECO1) --check

.PHONY: finish-eco1 eco1-configs check-eco1-configs

# Slack before and after the change: worst paths, the run state's paths to
# the clamp-enable registers, the commit ready pins and the edited nets
define eco1_timing_rules
$$($(1)_ECO1)/reports/timing_before.rpt: $$($(1)_FINAL)/$(1).def $$($(1)_ECO1)/1_edit.odb scripts/eco_timing.tcl
	mkdir -p $$(@D)
	STAGE=9_recovery TIMING_SPEF=$$($(1)_FINAL)/$(1).spef TIMING_REPORT=$$@ TIMING_NETS=$$($(1)_ECO1)/edited_nets.txt \
	  LEVEL=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PLACE_DIR=$$($(1)_PLACE) NETLIST=$$($(1)_NETLIST) \
	  SDC=$$($(1)_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS) LAYOUT_DIR=$$($(1)_LAYOUT) $$($(1)_FINAL_VIEWS) \
	  PNR_HOOKS=$(PNR_HOOKS) PNR_THREADS=$(LAYOUT_THREADS) EXTRACTOR="$(EXTRACTOR)" $(PNR) $(PNR_FLAGS) -threads $(LAYOUT_THREADS) \
	  -log $$($(1)_ECO1)/timing_before.log scripts/eco_timing.tcl
$$($(1)_ECO1)/reports/timing_after.rpt: $$($(1)_ECO1_FINAL)/$(1).def scripts/eco_timing.tcl
	STAGE=2_route TIMING_SPEF=$$($(1)_ECO1_FINAL)/$(1).spef TIMING_REPORT=$$@ TIMING_NETS=$$($(1)_ECO1)/edited_nets.txt \
	  $$($(1)_ECO1_FINAL_RUN) -log $$($(1)_ECO1)/timing_after.log scripts/eco_timing.tcl
eco1-timing-$(1): $$($(1)_ECO1)/reports/timing_before.rpt $$($(1)_ECO1)/reports/timing_after.rpt
.PHONY: eco1-timing-$(1)
endef

$(eval $(call eco1_timing_rules,tss_partition))
$(eval $(call eco1_timing_rules,riesa_tss))
eco1-timing: eco1-timing-tss_partition eco1-timing-riesa_tss
.PHONY: eco1-timing
