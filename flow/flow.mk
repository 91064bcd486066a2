# Layout stages

ifndef PNR
-include tools/tools.mk
endif
PNR          ?= openroad
PNR_FLAGS    ?= -no_init -no_splash -exit
PNR_HOOKS    ?= $(wildcard tools/pnr_hooks.tcl)
OPENROAD     ?= openroad -no_init -no_splash -exit
# Extraction of the routed levels: the open timing tool, whose extraction is
# sign-off's (flow/common/extract.tcl)
EXTRACTOR    ?= $(OPENROAD)
KLAYOUT      ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build

# Placement depends on the thread count, so it is pinned here for every machine
LAYOUT_THREADS := 8

FLOW_COMMON := flow/common/setup.tcl flow/common/procs.tcl flow/common/settings.tcl $(GRADE_SETTINGS)

# Placement-stage views of the partition, for the top's synthesis
PARTITION_PLACE := $(BUILD)/tss_partition/place
PARTITION_LEF   := $(PARTITION_PLACE)/tss_partition.lef
PARTITION_LIB   := $(PARTITION_PLACE)/tss_partition.lib

# Final views of the partition, from its last stage
PARTITION_FINAL      := $(BUILD)/tss_partition/final
PARTITION_FINAL_LEF  := $(PARTITION_FINAL)/tss_partition.lef
PARTITION_FINAL_LIBS := $(foreach corner,slow fast typical,$(PARTITION_FINAL)/tss_partition_$(corner).lib)
PARTITION_FINAL_GDS  := $(PARTITION_FINAL)/tss_partition.gds

# Timing views of the routed partition before its flavour recovery. The top
# is placed, clocked and routed against these, and takes the final views from
# its routed ECO on, so that the recovery, which comes last and leaves the
# partition's port paths alone, does not lay the top out again.
PARTITION_ROUTED      := $(BUILD)/tss_partition/layout/views
PARTITION_ROUTED_LIBS := $(foreach corner,slow fast typical,$(PARTITION_ROUTED)/tss_partition_$(corner).lib)

tss_partition_VIEWS       :=
riesa_tss_VIEWS           := PARTITION_LEF=$(PARTITION_FINAL_LEF) PARTITION_LIB=$(PARTITION_ROUTED)/tss_partition_slow.lib \
                             PARTITION_VIEWS=$(PARTITION_ROUTED)
riesa_tss_FINAL_VIEWS     := PARTITION_LEF=$(PARTITION_FINAL_LEF) PARTITION_LIB=$(PARTITION_FINAL)/tss_partition_slow.lib \
                             PARTITION_VIEWS=$(PARTITION_FINAL)

# Stage rules for one level: $(1) level, $(2) extra inputs of its floorplan,
# $(3) extra inputs of its timed stages, $(4) extra inputs of its GDS, $(5)
# extra inputs of its routed ECO and the stages after it
define level_rules
$(1)_PLACE   := $(BUILD)/$(1)/place
$(1)_LAYOUT  := $(BUILD)/$(1)/layout
$(1)_FINAL   := $(BUILD)/$(1)/final
$(1)_NETLIST ?= $(BUILD)/$(1)/synth/$(1).v
$(1)_SDC     ?= constraints/$(1)$(SOURCE_SUFFIX)/func.sdc
$(1)_CONSTRAINTS := $$($(1)_SDC) $$(sort $$(wildcard constraints/$(1)/*.tcl constraints/$(1)$(SOURCE_SUFFIX)/*.tcl))
$(1)_MODES       := $$(sort $$(wildcard constraints/$(1)/*.sdc constraints/$(1)/*.tcl \
                      constraints/$(1)$(SOURCE_SUFFIX)/*.sdc constraints/$(1)$(SOURCE_SUFFIX)/*.tcl))
$(1)_RUN      = LEVEL=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
                PLACE_DIR=$$($(1)_PLACE) NETLIST=$$($(1)_NETLIST) SDC=$$($(1)_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS) \
                PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) $$($(1)_VIEWS) \
                PNR_HOOKS=$(PNR_HOOKS) PNR_THREADS=$(LAYOUT_THREADS) EXTRACTOR="$(EXTRACTOR)" \
                $(PNR) $(PNR_FLAGS) -threads $(LAYOUT_THREADS)
$(1)_LAYOUT_RUN = LAYOUT_DIR=$$($(1)_LAYOUT) FINAL_DIR=$$($(1)_FINAL) $$($(1)_RUN)

# Each stage has a content stamp of its scripts, its inputs and the stamp of
# the stage before it, and runs again only when that stamp changes: a new
# checkout's dates alone redo nothing. $(call stage_stamp,STAMP,FILES)
$(1)_STAMP_TEXT = $(1) $$($(1)_NETLIST) $$($(1)_SDC) $(LAYOUT_THREADS) $(PNR_VERSION)
$$($(1)_PLACE)/1_floorplan.stamp: FORCE $$($(1)_NETLIST) $(2)
	@scripts/stamp.sh $$@ $$($(1)_NETLIST) $$($(1)_CONSTRAINTS) $(FLOW_COMMON) flow/common/scan.tcl flow/common/spares.tcl \
	  $$(wildcard flow/$(1)/*.tcl flow/$(1)/*.csv) $(2) -- $$($(1)_STAMP_TEXT)
$$($(1)_PLACE)/1_floorplan.odb: $$($(1)_PLACE)/1_floorplan.stamp
	mkdir -p $$(@D)
	$$($(1)_RUN) -log $$(@D)/1_floorplan.log flow/$(1)/floorplan.tcl

$$($(1)_PLACE)/2_scan_swap.stamp: FORCE $$($(1)_PLACE)/1_floorplan.odb
	@scripts/stamp.sh $$@ $$($(1)_PLACE)/1_floorplan.stamp flow/common/scan_swap.tcl
$$($(1)_PLACE)/2_scan_swap.odb: $$($(1)_PLACE)/2_scan_swap.stamp
	$$($(1)_RUN) -log $$(@D)/2_scan_swap.log flow/common/scan_swap.tcl

$$($(1)_PLACE)/3_global_place.stamp: FORCE $$($(1)_PLACE)/2_scan_swap.odb $(3)
	@scripts/stamp.sh $$@ $$($(1)_PLACE)/2_scan_swap.stamp flow/common/global_place.tcl \
	  flow/common/scan.tcl flow/common/spares.tcl flow/common/report.tcl $$($(1)_CONSTRAINTS) $(3)
$$($(1)_PLACE)/3_global_place.odb: $$($(1)_PLACE)/3_global_place.stamp
	$$($(1)_RUN) -log $$(@D)/3_global_place.log flow/common/global_place.tcl

$$($(1)_PLACE)/4_detail_place.stamp: FORCE $$($(1)_PLACE)/3_global_place.odb
	@scripts/stamp.sh $$@ $$($(1)_PLACE)/3_global_place.stamp flow/common/detail_place.tcl $$($(1)_CONSTRAINTS)
$$($(1)_PLACE)/4_detail_place.odb: $$($(1)_PLACE)/4_detail_place.stamp
	$$($(1)_RUN) -log $$(@D)/4_detail_place.log flow/common/detail_place.tcl

# Clock tree, then repair with the port budgets counted from the tree
$$($(1)_LAYOUT)/5_1_clock_tree.stamp: FORCE $$($(1)_PLACE)/4_detail_place.odb $(3)
	@scripts/stamp.sh $$@ $$($(1)_PLACE)/4_detail_place.stamp flow/common/clock_tree.tcl \
	  flow/common/clocks.tcl $$(wildcard flow/$(1)/clock_tree.tcl) $$($(1)_MODES) $(PNR_HOOKS) $(3)
$$($(1)_LAYOUT)/5_1_clock_tree.odb: $$($(1)_LAYOUT)/5_1_clock_tree.stamp
	mkdir -p $$(@D)
	$$($(1)_LAYOUT_RUN) -log $$(@D)/5_1_clock_tree.log flow/common/clock_tree.tcl

$$($(1)_LAYOUT)/5_cts.stamp: FORCE $$($(1)_LAYOUT)/5_1_clock_tree.odb
	@scripts/stamp.sh $$@ $$($(1)_LAYOUT)/5_1_clock_tree.stamp flow/common/clock_repair.tcl flow/common/report.tcl
$$($(1)_LAYOUT)/5_cts.odb: $$($(1)_LAYOUT)/5_cts.stamp
	$$($(1)_LAYOUT_RUN) -log $$(@D)/5_cts.log flow/common/clock_repair.tcl

# Global route and repair, judged before any detailed routing
$$($(1)_LAYOUT)/6_1_global_route.stamp: FORCE $$($(1)_LAYOUT)/5_cts.odb
	@scripts/stamp.sh $$@ $$($(1)_LAYOUT)/5_cts.stamp flow/common/global_route.tcl
$$($(1)_LAYOUT)/6_1_global_route.odb: $$($(1)_LAYOUT)/6_1_global_route.stamp
	$$($(1)_LAYOUT_RUN) -log $$(@D)/6_1_global_route.log flow/common/global_route.tcl

$$($(1)_LAYOUT)/6_route.stamp: FORCE $$($(1)_LAYOUT)/6_1_global_route.odb
	@scripts/stamp.sh $$@ $$($(1)_LAYOUT)/6_1_global_route.stamp flow/common/detail_route.tcl flow/common/extract.tcl
$$($(1)_LAYOUT)/6_route.odb: $$($(1)_LAYOUT)/6_route.stamp
	$$($(1)_LAYOUT_RUN) -log $$(@D)/6_route.log flow/common/detail_route.tcl

# Timing repair on the routed database, on its own extraction
$$($(1)_LAYOUT)/8_eco.stamp: FORCE $$($(1)_LAYOUT)/6_route.odb $(5)
	@scripts/stamp.sh $$@ $$($(1)_LAYOUT)/6_route.stamp flow/common/eco.tcl $(5)
$$($(1)_LAYOUT)/8_eco.odb: $$($(1)_LAYOUT)/8_eco.stamp
	$$($(1)_LAYOUT_RUN) -log $$(@D)/8_eco.log flow/common/eco.tcl

# Flavour recovery on the routed database, by master swaps alone: no cell
# moves and no wire changes
$$($(1)_LAYOUT)/9_recovery.stamp: FORCE $$($(1)_LAYOUT)/8_eco.odb
	@scripts/stamp.sh $$@ $$($(1)_LAYOUT)/8_eco.stamp flow/common/recovery.tcl
$$($(1)_LAYOUT)/9_recovery.odb: $$($(1)_LAYOUT)/9_recovery.stamp
	$$($(1)_LAYOUT_RUN) -log $$(@D)/9_recovery.log flow/common/recovery.tcl

# Final database, netlist, parasitics and, for a partition, its abstract
$$($(1)_FINAL)/finish.stamp: FORCE $$($(1)_LAYOUT)/9_recovery.odb
	@scripts/stamp.sh $$@ $$($(1)_LAYOUT)/9_recovery.stamp flow/common/finish.tcl flow/common/scan.tcl \
	  flow/common/spares.tcl
$$($(1)_FINAL)/$(1).def: $$($(1)_FINAL)/finish.stamp
	mkdir -p $$(@D)
	$$($(1)_LAYOUT_RUN) -log $$($(1)_LAYOUT)/7_finish.log flow/common/finish.tcl

# The routed ECO and the stages after it read the final views
$$($(1)_LAYOUT)/8_eco.odb $$($(1)_LAYOUT)/9_recovery.odb $$($(1)_FINAL)/$(1).def check-recovery-mutants-$(1): \
  private $(1)_VIEWS = $$($(1)_FINAL_VIEWS)
$$($(1)_LAYOUT)/reports/%.power.rpt: private $(1)_VIEWS = $$($(1)_FINAL_VIEWS)

$$($(1)_FINAL)/stream.stamp: FORCE $$($(1)_FINAL)/$(1).def $(4)
	@scripts/stamp.sh $$@ $$($(1)_FINAL)/finish.stamp flow/common/stream.py $(4)
$$($(1)_FINAL)/$(1).gds: $$($(1)_FINAL)/stream.stamp
	$(KLAYOUT) -zz -r flow/common/stream.py -rd platform_dir=$(PLATFORM_DIR) -rd design=$(1) \
	  -rd def_file=$$($(1)_FINAL)/$(1).def -rd blocks="$(4)" -rd gds_file=$$@ > $$($(1)_LAYOUT)/7_stream.log 2>&1 \
	  || { tail -20 $$($(1)_LAYOUT)/7_stream.log; exit 1; }
	@tail -3 $$($(1)_LAYOUT)/7_stream.log

# Digest of the base layers, which a release commits and sign-off holds
# every rebuild to
$$($(1)_FINAL)/$(1).digest: $$($(1)_FINAL)/$(1).def scripts/base_digest.py
	$$(PYTHON) scripts/base_digest.py $$< --design $(1)$(GRADE_SUFFIX) --out $$@ --listing $$($(1)_FINAL)/$(1).instances

# Clock tree figures of a stage
$$($(1)_LAYOUT)/reports/%.clock_tree.rpt: $$($(1)_LAYOUT)/%.odb scripts/clock_tree_report.tcl
	STAGE=$$* $$($(1)_LAYOUT_RUN) -log $$($(1)_LAYOUT)/$$*.clock_tree.log scripts/clock_tree_report.tcl

# Power of a routed stage at the typical corner, before and after the recovery
$$($(1)_LAYOUT)/reports/%.power.rpt: $$($(1)_LAYOUT)/%.odb flow/common/power.tcl
	STAGE=$$* $$($(1)_LAYOUT_RUN) -log $$($(1)_LAYOUT)/$$*.power.log flow/common/power.tcl

runs/pictures/$(1)$(GRADE_SUFFIX)_place.png: $$($(1)_PLACE)/4_detail_place.odb flow/common/picture.tcl
	mkdir -p $$(@D)
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$$($(1)_PLACE)/4_detail_place.def PICTURE=$$@ \
	  PARTITION_LEF=$$(if $$($(1)_VIEWS),$(PARTITION_FINAL_LEF),$(PARTITION_LEF)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $$($(1)_PLACE)/picture.log flow/common/picture.tcl

runs/pictures/$(1)$(GRADE_SUFFIX)_route.png: $$($(1)_FINAL)/$(1).def flow/common/picture.tcl
	mkdir -p $$(@D)
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$$< PICTURE=$$@ ROUTED=1 \
	  PARTITION_LEF=$(PARTITION_FINAL_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $$($(1)_LAYOUT)/picture.log flow/common/picture.tcl

place-$(1): $$($(1)_PLACE)/4_detail_place.odb runs/pictures/$(1)$(GRADE_SUFFIX)_place.png
cts-$(1): $$($(1)_LAYOUT)/5_cts.odb $$($(1)_LAYOUT)/reports/5_cts.clock_tree.rpt
route-$(1): $$($(1)_LAYOUT)/6_route.odb $$($(1)_LAYOUT)/reports/6_route.clock_tree.rpt
finish-$(1): $$($(1)_FINAL)/$(1).def $$($(1)_FINAL)/$(1).gds runs/pictures/$(1)$(GRADE_SUFFIX)_route.png \
             $$($(1)_LAYOUT)/reports/8_eco.clock_tree.rpt \
             $$($(1)_LAYOUT)/reports/8_eco.power.rpt $$($(1)_LAYOUT)/reports/9_recovery.power.rpt \
             $$($(1)_FINAL)/$(1).digest

# Commit this build's digest as the released base
base-digest-$(1): $$($(1)_FINAL)/$(1).digest
	mkdir -p signoff/base
	cp $$< signoff/base/$(1)$(GRADE_SUFFIX).digest

$(1)_CHECK = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_DIR=$$($(1)_PLACE) FLOW_DIR=flow GRADE_SETTINGS=$(GRADE_SETTINGS) \
              PARTITION_LEF=$$(if $$($(1)_VIEWS),$(PARTITION_FINAL_LEF),$(PARTITION_LEF)) $(OPENROAD)

check-floorplan-$(1): $$($(1)_PLACE)/4_detail_place.odb
	$$($(1)_CHECK) -log $$($(1)_PLACE)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a moved pin, on a wrong routing layer and on a spare
# flop off its chain
check-floorplan-mutants-$(1): $$($(1)_PLACE)/4_detail_place.odb
	@for mutation in pin layer spare; do \
	  if CHECK_MUTATION=$$$$mutation $$($(1)_CHECK) -log $$($(1)_PLACE)/check_$$$$mutation.log \
	       scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "check-floorplan: $(1) passed with a $$$$mutation mutation"; exit 1; \
	  else \
	    echo "check-floorplan: $(1) fails with a $$$$mutation mutation, as it must"; \
	  fi; \
	done

# The recovery's own checks must fail on swaps taken unchecked and on a faster
# driver at the worst hold end; each mutant runs in a folder of its own
check-recovery-mutants-$(1): $$($(1)_LAYOUT)/8_eco.odb
	@for mutation in setup hold; do \
	  folder=$$($(1)_LAYOUT)/mutant_$$$$mutation; \
	  mkdir -p $$$$folder; ln -sf ../8_eco.odb $$$$folder/8_eco.odb; \
	  if RECOVERY_MUTATION=$$$$mutation LAYOUT_DIR=$$$$folder FINAL_DIR=$$$$folder $$($(1)_RUN) \
	       -log $$$$folder/9_recovery.log flow/common/recovery.tcl > /dev/null 2>&1; then \
	    echo "check-recovery: $(1) passed with a $$$$mutation mutation"; exit 1; \
	  elif ! grep -q "$$$$mutation after the flavour recovery" $$$$folder/9_recovery.log; then \
	    echo "check-recovery: $(1) stopped on something other than its $$$$mutation check, see $$$$folder/9_recovery.log"; exit 1; \
	  else \
	    echo "check-recovery: $(1) fails with a $$$$mutation mutation, as it must"; \
	  fi; \
	done

.PHONY: place-$(1) cts-$(1) route-$(1) finish-$(1) base-digest-$(1) check-floorplan-$(1) check-floorplan-mutants-$(1) \
        check-recovery-mutants-$(1)
endef

$(eval $(call level_rules,tss_partition,,,,))
$(eval $(call level_rules,riesa_tss,$(PARTITION_FINAL_LEF) $(PARTITION_ROUTED_LIBS),$(PARTITION_ROUTED_LIBS),$(PARTITION_FINAL_GDS), \
                          $(PARTITION_FINAL_LIBS)))

# Placement-stage views of the partition, for the top's synthesis
$(PARTITION_PLACE)/abstract.stamp: FORCE $(PARTITION_PLACE)/4_detail_place.odb
	@scripts/stamp.sh $@ $(PARTITION_PLACE)/4_detail_place.stamp flow/common/abstract.tcl
$(PARTITION_LEF) $(PARTITION_LIB) &: $(PARTITION_PLACE)/abstract.stamp
	$(tss_partition_RUN) -log $(PARTITION_PLACE)/abstract.log flow/common/abstract.tcl

# Routed timing views of the partition, one session for each corner, since a
# session with several corners gives every view the slow clock-to-output time
# The abstract comes with the final DEF
$(PARTITION_FINAL_LEF): $(PARTITION_FINAL)/tss_partition.def

$(PARTITION_FINAL)/view_%.stamp: FORCE $(PARTITION_FINAL)/tss_partition.def
	@scripts/stamp.sh $@ $(PARTITION_FINAL)/finish.stamp flow/common/timing_view.tcl -- $*
$(PARTITION_FINAL)/tss_partition_%.lib: $(PARTITION_FINAL)/view_%.stamp
	CORNER=$* VIEW_STAGE=9_recovery VIEW_SPEF=$(PARTITION_FINAL)/tss_partition.spef VIEW_DIR=$(PARTITION_FINAL) \
	  $(tss_partition_LAYOUT_RUN) -log $(tss_partition_LAYOUT)/7_view_$*.log flow/common/timing_view.tcl

# The same views of the routed ECO, before the flavour recovery
$(PARTITION_ROUTED)/view_%.stamp: FORCE $(tss_partition_LAYOUT)/8_eco.odb
	@scripts/stamp.sh $@ $(tss_partition_LAYOUT)/8_eco.stamp flow/common/timing_view.tcl -- $*
$(PARTITION_ROUTED)/tss_partition_%.lib: $(PARTITION_ROUTED)/view_%.stamp
	CORNER=$* VIEW_STAGE=8_eco VIEW_SPEF=$(tss_partition_LAYOUT)/8_eco.spef VIEW_DIR=$(PARTITION_ROUTED) \
	  $(tss_partition_LAYOUT_RUN) -log $(tss_partition_LAYOUT)/8_eco_view_$*.log flow/common/timing_view.tcl

# Hold plus lag at the commit ready pins, from the top's placement and the
# partition's routed views, before the top's tree: the lag window's source
READY_LAG_ESTIMATE := $(riesa_tss_LAYOUT)/reports/4_detail_place.ready_lag_estimate.rpt
$(READY_LAG_ESTIMATE): $(riesa_tss_PLACE)/4_detail_place.odb scripts/ready_lag_estimate.tcl $(PARTITION_ROUTED_LIBS)
	mkdir -p $(@D)
	$(riesa_tss_LAYOUT_RUN) -log $(riesa_tss_LAYOUT)/ready_lag_estimate.log scripts/ready_lag_estimate.tcl
ready-lag-estimate: $(READY_LAG_ESTIMATE)

# Hold and setup of the commit ready at the partitions' pins, from a routed
# stage's own timing (READY_STAGE, the routed ECO by default)
READY_STAGE ?= 8_eco
ready-pins: $(riesa_tss_LAYOUT)/$(READY_STAGE).odb scripts/ready_pins.tcl
	STAGE=$(READY_STAGE) $(riesa_tss_LAYOUT_RUN) -log $(riesa_tss_LAYOUT)/$(READY_STAGE).ready_pins.log scripts/ready_pins.tcl

# Congestion of the placed partition west of its staging stack, from a
# route with no rip-up rounds and from a full one
PARTITION_CONGESTION := $(tss_partition_LAYOUT)/reports/4_detail_place.congestion.rpt
$(PARTITION_CONGESTION): $(tss_partition_PLACE)/4_detail_place.odb scripts/route_congestion.tcl
	mkdir -p $(@D)
	for pass in first full; do \
	  ROUTE_PASS=$$pass $(tss_partition_LAYOUT_RUN) -log $(tss_partition_LAYOUT)/congestion_$$pass.log \
	    scripts/route_congestion.tcl || exit 1; \
	done
	cat $(@D)/4_detail_place.congestion_first.txt > $@
	tail -n +2 $(@D)/4_detail_place.congestion_full.txt >> $@
	cat $@
partition-congestion: $(PARTITION_CONGESTION)

.PHONY: ready-lag-estimate ready-pins partition-congestion

place: place-tss_partition place-riesa_tss
cts: cts-tss_partition cts-riesa_tss
route: route-tss_partition route-riesa_tss
finish: finish-tss_partition $(PARTITION_FINAL_LIBS) finish-riesa_tss
base-digest: base-digest-tss_partition base-digest-riesa_tss
check-floorplan: check-floorplan-tss_partition check-floorplan-riesa_tss
check-floorplan-mutants: check-floorplan-mutants-tss_partition check-floorplan-mutants-riesa_tss
check-recovery-mutants: check-recovery-mutants-tss_partition check-recovery-mutants-riesa_tss

.PHONY: place cts route finish base-digest check-floorplan check-floorplan-mutants check-recovery-mutants


# The views' stamps come from a pattern rule: keep them, or make removes them
# as intermediate files and every view runs again
.SECONDARY: $(foreach corner,slow fast typical,$(PARTITION_FINAL)/view_$(corner).stamp \
                                                $(PARTITION_ROUTED)/view_$(corner).stamp)
