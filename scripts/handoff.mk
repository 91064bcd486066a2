# Hand-off views for chip integration, from the final databases of both levels

# Revision 1's views from the release layouts, or a later revision's from
# its changed layouts (HANDOFF_REVISION=eco1), each in a folder of its own
HANDOFF_REVISION ?=
ifeq ($(HANDOFF_REVISION),)
HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_work
tss_partition_HANDOFF_FINAL := $(tss_partition_FINAL)
riesa_tss_HANDOFF_FINAL     := $(riesa_tss_FINAL)
HANDOFF_SIGNOFF_SUFFIX      := $(GRADE_SUFFIX)
else
HANDOFF        := $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK   := $(BUILD)/handoff_work/$(HANDOFF_REVISION)
tss_partition_HANDOFF_FINAL := $(BUILD)/$(HANDOFF_REVISION)/tss_partition/final
riesa_tss_HANDOFF_FINAL     := $(BUILD)/$(HANDOFF_REVISION)/riesa_tss/final
HANDOFF_SIGNOFF_SUFFIX      := $(GRADE_SUFFIX)_$(HANDOFF_REVISION)
endif
HANDOFF_LEVELS := tss_partition riesa_tss
HANDOFF_MODES   = $(notdir $(basename $(wildcard constraints/$(1)$(SOURCE_SUFFIX)/*.sdc)))
HANDOFF_CORNERS := $(patsubst $(PARTITION_FINAL)/tss_partition_%.lib,%,$(PARTITION_FINAL_LIBS))
HANDOFF_SIGNOFF := build/signoff
HANDOFF_CHAINS  := 20
STA             := sta -no_init -no_splash -exit

tss_partition_SUPPLIES := VDD VSS
riesa_tss_SUPPLIES     := VDD_AON VDD_SHD VSS
tss_partition_METALS   := M1 M2 M3 M4 M5 M6
riesa_tss_METALS       := M1 M2 M3 M4 M5 M6 M7 M8 M9

HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_SESSION := $(HANDOFF_SCRIPTS)/session.tcl flow/common/procs.tcl flow/common/settings.tcl
HANDOFF_ENV      = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow HANDOFF_DIR=$(HANDOFF) \
                   CONSTRAINT_DIR=constraints/$(1)$(SOURCE_SUFFIX)
HANDOFF_KIT_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram*.lef)
HANDOFF_TYPICAL_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*)

# Run one step into its log and show its own lines; on a failure show the
# log's errors, remove the target and stop. $(call handoff_step,LOG,COMMAND)
define handoff_step
@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
@if $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1; then \
  grep -h "^handoff:" $(HANDOFF_WORK)/logs/$(1).log; \
else \
  grep -h "^handoff:\|^Error\|ERROR\|Traceback\|Error:" $(HANDOFF_WORK)/logs/$(1).log | tail -20; \
  echo "handoff: $@ failed, see $(HANDOFF_WORK)/logs/$(1).log"; rm -f $@; exit 1; \
fi
endef

# Views of one level: $(1) level
define handoff_rules

# Stream with the SRAM abstracts merged
$(HANDOFF)/$(1).gds: $$($(1)_HANDOFF_FINAL)/$(1).gds $(HANDOFF_SCRIPTS)/gds.py
	$$(call handoff_step,$(1)_gds,$$(PYTHON) $(HANDOFF_SCRIPTS)/gds.py --top $(1) --source $$< --out $$@ \
	  --platform $(PLATFORM_DIR) --metals $$($(1)_METALS) $$(if $$(filter riesa_tss,$(1)),--cells tss_partition))

# Final netlist with its scan chains, linked at the slow corner
$(HANDOFF)/$(1).v: $$($(1)_HANDOFF_FINAL)/$(1).v $(HANDOFF_SCRIPTS)/check_netlist.tcl $(HANDOFF_SESSION) \
                   $$(if $$(filter riesa_tss,$(1)),$(HANDOFF)/tss_partition_slow.lib)
	@mkdir -p $(HANDOFF)
	cp $$< $$@
	$$(call handoff_step,$(1)_netlist,$$(call HANDOFF_ENV,$(1)) NETLIST=$$@ SUPPLIES= \
	  $(STA) $(HANDOFF_SCRIPTS)/check_netlist.tcl)

# Netlist with the supply connections of the power grid
$(HANDOFF)/$(1)_pg.v: $$($(1)_HANDOFF_FINAL)/$(1).def $(HANDOFF_SCRIPTS)/power_netlist.tcl \
                      $(HANDOFF_SCRIPTS)/check_netlist.tcl $(HANDOFF_SESSION) \
                      $$(if $$(filter riesa_tss,$(1)),$(HANDOFF)/tss_partition.lef $(HANDOFF)/tss_partition_slow.lib)
	$$(call handoff_step,$(1)_pg_write,$$(call HANDOFF_ENV,$(1)) DEF=$$< NETLIST_OUT=$$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPTS)/power_netlist.tcl)
	$$(call handoff_step,$(1)_pg_check,$$(call HANDOFF_ENV,$(1)) NETLIST=$$@ SUPPLIES="$$($(1)_SUPPLIES)" \
	  $(STA) $(HANDOFF_SCRIPTS)/check_netlist.tcl)

# Parasitics of the final layout, read against the netlist
$(HANDOFF)/$(1).spef: $$($(1)_HANDOFF_FINAL)/$(1).spef $(HANDOFF)/$(1).v $(HANDOFF_SCRIPTS)/check_spef.tcl $(HANDOFF_SESSION)
	cp $$< $$@
	$$(call handoff_step,$(1)_spef,$$(call HANDOFF_ENV,$(1)) NETLIST=$(HANDOFF)/$(1).v SPEF=$$@ \
	  $(STA) $(HANDOFF_SCRIPTS)/check_spef.tcl)

# Stand-alone constraints of each mode, with the port budgets counted from the built tree
$(HANDOFF)/$(1)_%.sdc: constraints/$(1)$(SOURCE_SUFFIX)/%.sdc $(wildcard constraints/$(1)/*.tcl constraints/$(1)$(SOURCE_SUFFIX)/*.tcl) \
                       $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef \
                       $(HANDOFF_SCRIPTS)/write_sdc.tcl $(HANDOFF_SCRIPTS)/check_sdc.tcl $(HANDOFF_SESSION)
	$$(call handoff_step,$(1)_$$*_sdc_write,$$(call HANDOFF_ENV,$(1)) MODE=$$* NETLIST=$(HANDOFF)/$(1).v \
	  SPEF=$(HANDOFF)/$(1).spef SDC_OUT=$$@ $(STA) $(HANDOFF_SCRIPTS)/write_sdc.tcl)
	$$(call handoff_step,$(1)_$$*_sdc_check,$$(call HANDOFF_ENV,$(1)) NETLIST=$(HANDOFF)/$(1).v SDC=$$@ \
	  $(STA) $(HANDOFF_SCRIPTS)/check_sdc.tcl)

# Spare cells with their places, clocks and chains, held to the netlist
$(HANDOFF)/$(1)_spares.csv: $$($(1)_HANDOFF_FINAL)/$(1).def $(HANDOFF)/$(1).v $(HANDOFF_SCRIPTS)/check_spares.py
	@mkdir -p $(HANDOFF)
	cp $$($(1)_HANDOFF_FINAL)/$(1)_spares.csv $$@
	$$(call handoff_step,$(1)_spares,$$(PYTHON) $(HANDOFF_SCRIPTS)/check_spares.py --level $(1) --list $$@ \
	  --netlist $(HANDOFF)/$(1).v --lefs $(HANDOFF_KIT_LEFS) --liberty $(HANDOFF_TYPICAL_LIBS))

handoff-$(1): $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_pg.v $(HANDOFF)/$(1).lef $(HANDOFF)/$(1).spef \
              $(HANDOFF)/$(1)_spares.csv \
              $$(foreach mode,$$(call HANDOFF_MODES,$(1)),$(HANDOFF)/$(1)_$$(mode).sdc) \
              $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$$(corner).lib)
.PHONY: handoff-$(1)
endef

$(eval $(call handoff_rules,tss_partition))
$(eval $(call handoff_rules,riesa_tss))

# Read an abstract back against the netlist's ports and the supply pins. $(call handoff_lef_check,LEVEL)
handoff_lef_check = $(call handoff_step,$(1)_lef,$(call HANDOFF_ENV,$(1)) LEF=$@ NETLIST=$(HANDOFF)/$(1).v \
  SUPPLIES="$($(1)_SUPPLIES)" $(OPENROAD) $(HANDOFF_SCRIPTS)/check_lef.tcl)

# Partition abstract, as the top was built against
$(HANDOFF)/tss_partition.lef: $(tss_partition_HANDOFF_FINAL)/tss_partition.lef $(HANDOFF)/tss_partition.v $(HANDOFF_SCRIPTS)/check_lef.tcl $(HANDOFF_SESSION)
	cp $< $@
	$(call handoff_lef_check,tss_partition)

# Top abstract, every occupied layer blocked, supply pins on M9
$(HANDOFF)/riesa_tss.lef: $(riesa_tss_HANDOFF_FINAL)/riesa_tss.def $(HANDOFF)/tss_partition.lef $(HANDOFF)/riesa_tss.v \
                          $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SCRIPTS)/check_lef.tcl $(HANDOFF_SESSION)
	$(call handoff_step,riesa_tss_lef_write,$(call HANDOFF_ENV,riesa_tss) DEF=$< LEF_OUT=$@ \
	  $(OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl)
	$(call handoff_lef_check,riesa_tss)

# Read a timing view back. $(call handoff_lib_check,LEVEL)
handoff_lib_check = $(call handoff_step,$(notdir $(basename $@)),$(call HANDOFF_ENV,$(1)) LIB=$@ \
  NETLIST=$(HANDOFF)/$(1).v $(STA) $(HANDOFF_SCRIPTS)/check_liberty.tcl)

# Partition timing views, each written by the flow in a session of its own
$(HANDOFF)/tss_partition_%.lib: $(tss_partition_HANDOFF_FINAL)/tss_partition_%.lib $(HANDOFF)/tss_partition.v \
                                $(HANDOFF_SCRIPTS)/check_liberty.tcl $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF)
	cp $< $@
	$(call handoff_lib_check,tss_partition)

# Top timing views, one session for each corner, from the functional
# constraints without their input drivers
$(HANDOFF_WORK)/riesa_tss_func_view.sdc: $(HANDOFF)/riesa_tss_func.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF)/riesa_tss_%.lib: $(HANDOFF)/riesa_tss.v $(HANDOFF)/riesa_tss.spef $(HANDOFF)/tss_partition_%.lib \
                            $(HANDOFF_WORK)/riesa_tss_func_view.sdc $(HANDOFF_SCRIPTS)/timing_view.tcl \
                            $(HANDOFF_SCRIPTS)/check_liberty.tcl $(HANDOFF_SESSION)
	$(call handoff_step,riesa_tss_$*_lib_write,$(call HANDOFF_ENV,riesa_tss) CORNER=$* NETLIST=$< \
	  SPEF=$(HANDOFF)/riesa_tss.spef SDC=$(HANDOFF_WORK)/riesa_tss_func_view.sdc LIB_OUT=$@ \
	  $(STA) $(HANDOFF_SCRIPTS)/timing_view.tcl)
	$(call handoff_lib_check,riesa_tss)

# Power intent, every partition output isolated
$(HANDOFF)/riesa_tss.upf: upf/riesa_tss.upf $(HANDOFF)/riesa_tss.v $(HANDOFF)/tss_partition.v \
                          $(HANDOFF_SCRIPTS)/check_upf.tcl
	@mkdir -p $(HANDOFF)
	$(call handoff_step,riesa_tss_upf,tclsh $(HANDOFF_SCRIPTS)/check_upf.tcl $< $(HANDOFF)/riesa_tss.v \
	  $(HANDOFF)/tss_partition.v tss_partition "$(call HANDOFF_MODES,riesa_tss)")
	cp $< $@

# Bump map and its drawing over the floorplan
$(HANDOFF)/riesa_tss_bumps.png $(HANDOFF)/riesa_tss_bumps.csv &: $(TOP_BUMP_MAP) $(riesa_tss_HANDOFF_FINAL)/riesa_tss.def \
        $(tss_partition_HANDOFF_FINAL)/tss_partition.def $(HANDOFF)/tss_partition.lef $(HANDOFF_SCRIPTS)/bump_map.py
	$(call handoff_step,riesa_tss_bumps,$(PYTHON) $(HANDOFF_SCRIPTS)/bump_map.py --bumps $< \
	  --def $(riesa_tss_HANDOFF_FINAL)/riesa_tss.def --partition-def $(tss_partition_HANDOFF_FINAL)/tss_partition.def \
	  --partition-lef $(HANDOFF)/tss_partition.lef --platform $(PLATFORM_DIR) \
	  --out-csv $(HANDOFF)/riesa_tss_bumps.csv --out-png $(HANDOFF)/riesa_tss_bumps.png)

# Scan chains traced through both netlists
$(HANDOFF)/riesa_tss_scan.json: $(HANDOFF)/riesa_tss.v $(HANDOFF)/tss_partition.v $(HANDOFF)/tss_partition.lef \
                                $(HANDOFF)/riesa_tss_shift.sdc $(HANDOFF)/tss_partition_shift.sdc \
                                $(HANDOFF_SCRIPTS)/scan_chains.py
	$(call handoff_step,riesa_tss_scan,$(PYTHON) $(HANDOFF_SCRIPTS)/scan_chains.py --top $(HANDOFF)/riesa_tss.v \
	  --partition $(HANDOFF)/tss_partition.v --lefs $(HANDOFF_KIT_LEFS) $(HANDOFF)/tss_partition.lef \
	  --shift-sdc $(HANDOFF)/riesa_tss_shift.sdc $(HANDOFF)/tss_partition_shift.sdc \
	  --chains $(HANDOFF_CHAINS) --out $@)

# Static IR drop per rail from the last sign-off of each level
$(HANDOFF)/ir_rails.txt: $(wildcard $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)$(HANDOFF_SIGNOFF_SUFFIX)/report.json)) \
                         $(HANDOFF_SCRIPTS)/ir_figures.py
	$(call handoff_step,ir_rails,$(PYTHON) $(HANDOFF_SCRIPTS)/ir_figures.py \
	  --signoff $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_SIGNOFF)/$(level)$(HANDOFF_SIGNOFF_SUFFIX)) --out $@)

handoff-views: handoff-tss_partition handoff-riesa_tss $(HANDOFF)/riesa_tss.upf $(HANDOFF)/riesa_tss_bumps.png \
               $(HANDOFF)/riesa_tss_scan.json $(HANDOFF)/ir_rails.txt
	@ls -l $(HANDOFF)

# Both grades' views from the 800 MHz grade's make, the one grade's views
# from the other's
ifeq ($(GRADE),800mhz)
handoff: handoff-views
	$(MAKE) GRADE=1ghz handoff-views
	$(MAKE) HANDOFF_REVISION=eco1 handoff-views
	$(MAKE) GRADE=1ghz HANDOFF_REVISION=eco1 handoff-views
	$(MAKE) GRADE=compact handoff-views
else ifeq ($(GRADE),compact)
handoff: handoff-views
else
handoff: handoff-views
	$(MAKE) GRADE=$(GRADE) HANDOFF_REVISION=eco1 handoff-views
endif

.PHONY: handoff handoff-views

# Each check must fail on a bad copy of a hand-off view
HANDOFF_BAD := $(HANDOFF_WORK)/bad
# The compact derivative's views, which the 800 MHz grade's make handoff
# writes as well
COMPACT_HANDOFF := build/compact/handoff
P_ENV        = $(call HANDOFF_ENV,tss_partition)
T_ENV        = $(call HANDOFF_ENV,riesa_tss)

handoff-bad-inputs: handoff
	@mkdir -p $(HANDOFF_BAD)
	@sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_NO_SUCH_CELL /' $(HANDOFF)/tss_partition.v > $(HANDOFF_BAD)/unknown_cell.v
	@sed '0,/\.SI(/s//.SI(no_such_net_/' $(HANDOFF)/tss_partition.v > $(HANDOFF_BAD)/cut_chain.v
	@sed '/^  PIN idle$$/,/^  END idle$$/d' $(HANDOFF)/tss_partition.lef > $(HANDOFF_BAD)/missing_pin.lef
	@sed 's/cell ("*tss_partition"*)/cell (other_block)/' $(HANDOFF)/tss_partition_slow.lib > $(HANDOFF_BAD)/other_cell.lib
	@head -n $$(($$(wc -l < $(HANDOFF)/tss_partition.spef) / 2)) $(HANDOFF)/tss_partition.spef > $(HANDOFF_BAD)/cut.spef
	@{ cat $(HANDOFF)/tss_partition_func.sdc; echo "set_false_path -from [get_ports no_such_port]"; } > $(HANDOFF_BAD)/unmatched.sdc
	@sed 's#\$$partition/scan_out\]#]#' $(HANDOFF)/riesa_tss.upf > $(HANDOFF_BAD)/scan_out_open.upf
	@sed '0,/,VDD_AON$$/s//,VDD_SHD/' $(HANDOFF)/riesa_tss_bumps.csv > $(HANDOFF_BAD)/shd_off_partition.csv
	@sed '2d' $(HANDOFF)/tss_partition_spares.csv > $(HANDOFF_BAD)/spare_left_out.csv
	@sed 's/,yes$$/,no/' $(HANDOFF)/eco1/riesa_tss_spares.csv > $(HANDOFF_BAD)/used_marked_free.csv
	@awk -F, 'BEGIN { OFS = "," } $$NF == "no" && !done { $$NF = "yes"; done = 1 } { print }' \
	  $(HANDOFF)/eco1/riesa_tss_spares.csv > $(HANDOFF_BAD)/free_marked_used.csv
	@sed '0,/,yes$$/s//,no/' $(COMPACT_HANDOFF)/tss_partition_spares.csv > $(HANDOFF_BAD)/compact_mark_dropped.csv
	@for run in \
	  "$(P_ENV) NETLIST=$(HANDOFF_BAD)/unknown_cell.v SUPPLIES= $(STA) $(HANDOFF_SCRIPTS)/check_netlist.tcl" \
	  "$(P_ENV) LEF=$(HANDOFF_BAD)/missing_pin.lef NETLIST=$(HANDOFF)/tss_partition.v SUPPLIES='VDD VSS' $(OPENROAD) $(HANDOFF_SCRIPTS)/check_lef.tcl" \
	  "$(P_ENV) LIB=$(HANDOFF_BAD)/other_cell.lib NETLIST=$(HANDOFF)/tss_partition.v $(STA) $(HANDOFF_SCRIPTS)/check_liberty.tcl" \
	  "$(P_ENV) SPEF=$(HANDOFF_BAD)/cut.spef NETLIST=$(HANDOFF)/tss_partition.v $(STA) $(HANDOFF_SCRIPTS)/check_spef.tcl" \
	  "$(P_ENV) SDC=$(HANDOFF_BAD)/unmatched.sdc NETLIST=$(HANDOFF)/tss_partition.v $(STA) $(HANDOFF_SCRIPTS)/check_sdc.tcl" \
	  "tclsh $(HANDOFF_SCRIPTS)/check_upf.tcl $(HANDOFF_BAD)/scan_out_open.upf $(HANDOFF)/riesa_tss.v $(HANDOFF)/tss_partition.v tss_partition 'func func_shd_off shift'" \
	  "$(PYTHON) $(HANDOFF_SCRIPTS)/gds.py --top riesa_tss --source $(HANDOFF)/tss_partition.gds --out $(HANDOFF_BAD)/wrong_top.gds --platform $(PLATFORM_DIR) --metals M1" \
	  "$(PYTHON) $(HANDOFF_SCRIPTS)/bump_map.py --bumps $(HANDOFF_BAD)/shd_off_partition.csv --def $(riesa_tss_HANDOFF_FINAL)/riesa_tss.def --partition-def $(tss_partition_HANDOFF_FINAL)/tss_partition.def --partition-lef $(HANDOFF)/tss_partition.lef --platform $(PLATFORM_DIR) --out-csv $(HANDOFF_BAD)/bumps.csv --out-png $(HANDOFF_BAD)/bumps.png" \
	  "$(PYTHON) $(HANDOFF_SCRIPTS)/scan_chains.py --top $(HANDOFF)/riesa_tss.v --partition $(HANDOFF_BAD)/cut_chain.v --lefs $(HANDOFF_KIT_LEFS) $(HANDOFF)/tss_partition.lef --shift-sdc $(HANDOFF)/riesa_tss_shift.sdc --chains $(HANDOFF_CHAINS) --out $(HANDOFF_BAD)/scan.json" \
	  "$(PYTHON) $(HANDOFF_SCRIPTS)/check_spares.py --level tss_partition --list $(HANDOFF_BAD)/spare_left_out.csv --netlist $(HANDOFF)/tss_partition.v --lefs $(HANDOFF_KIT_LEFS) --liberty $(HANDOFF_TYPICAL_LIBS)" \
	  "$(PYTHON) $(HANDOFF_SCRIPTS)/check_spares.py --level riesa_tss --list $(HANDOFF_BAD)/used_marked_free.csv --netlist $(HANDOFF)/eco1/riesa_tss.v --lefs $(HANDOFF_KIT_LEFS) --liberty $(HANDOFF_TYPICAL_LIBS)" \
	  "$(PYTHON) $(HANDOFF_SCRIPTS)/check_spares.py --level riesa_tss --list $(HANDOFF_BAD)/free_marked_used.csv --netlist $(HANDOFF)/eco1/riesa_tss.v --lefs $(HANDOFF_KIT_LEFS) --liberty $(HANDOFF_TYPICAL_LIBS)" \
	  "$(PYTHON) $(HANDOFF_SCRIPTS)/check_spares.py --level tss_partition --list $(HANDOFF_BAD)/compact_mark_dropped.csv --netlist $(COMPACT_HANDOFF)/tss_partition.v --lefs $(HANDOFF_KIT_LEFS) --liberty $(HANDOFF_TYPICAL_LIBS)" \
	  "$(PYTHON) $(HANDOFF_SCRIPTS)/ir_figures.py --signoff riesa_tss=$(HANDOFF_SIGNOFF)/riesa_tss$(GRADE_SUFFIX) tss_partition=$(HANDOFF_BAD)/no_signoff --out $(HANDOFF_BAD)/ir.txt"; do \
	  if eval $$run > $(HANDOFF_BAD)/last.log 2>&1; then \
	    echo "handoff: passed on a bad input: $$run"; exit 1; \
	  else \
	    echo "handoff: fails on a bad input, as it must: $$(grep -h 'FAIL' $(HANDOFF_BAD)/last.log | head -1 | cut -c1-160)"; \
	  fi; \
	done

.PHONY: handoff-bad-inputs
