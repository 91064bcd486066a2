# Own sign-off checks, beside the sign-off command's

# GRADE_SUFFIX names the constraints that the checks read, SIGNOFF_SUFFIX the
# sign-off runs; the compact derivative reads the 800 MHz grade's constraints
# and revision 2's design
CHECK_ENV   := GATESIM_RUN=$(GATESIM_RUN) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
               BUILD=$(BUILD) GRADE_SUFFIX=$(SOURCE_SUFFIX) SIGNOFF_SUFFIX=$(GRADE_SUFFIX) \
               $(if $(filter compact,$(GRADE)),CHECK_DESIGN=$(BUILD)/eco1/designs/riesa_tss_eco1.json)
PLACED_DEFS := $(tss_partition_PLACE)/4_detail_place.odb $(riesa_tss_PLACE)/4_detail_place.odb
ROUTED_DEFS := $(tss_partition_FINAL)/tss_partition.def $(riesa_tss_FINAL)/riesa_tss.def

check-scan-shift: $(PLACED_DEFS)
	$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py --stage placed

check-scan-shift-routed: $(ROUTED_DEFS)
	$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py --stage routed

check-reset-sim: $(BUILD)/tss_partition/synth/tss_partition.v $(BUILD)/riesa_tss/synth/riesa_tss.v
	$(CHECK_ENV) $(PYTHON) scripts/reset_sim.py

check-isolation-sim:
	$(CHECK_ENV) $(PYTHON) scripts/isolation_sim.py

check-flat-timing:
	$(CHECK_ENV) $(PYTHON) scripts/flat_timing.py

check-slvt-share:
	$(CHECK_ENV) $(PYTHON) scripts/slvt_share.py

check-ir-rails:
	GRADE_SUFFIX=$(SOURCE_SUFFIX) SIGNOFF_SUFFIX=$(GRADE_SUFFIX) $(PYTHON) scripts/ir_rails.py

# No hold cell between a commit ready port and its partition's pin
check-ready-path: $(ROUTED_DEFS)
	$(PYTHON) scripts/ready_path_cells.py $(BUILD)

# Every check on the finished levels, after the sign-off command
checks: check-scan-shift-routed check-reset-sim check-isolation-sim check-flat-timing check-slvt-share check-ir-rails \
        check-ready-path check-floorplan

# Each check must fail on its bad input from tests/cases
checks-bad-inputs:
	@for run in "scan_shift.py --levels tss_partition --edit tests/cases/scan_shift_cut_link.json" \
	            "scan_shift.py --levels tss_partition --edit tests/cases/scan_shift_spare_off_chain.json" \
	            "scan_shift.py --stage routed --levels tss_partition --edit tests/cases/scan_shift_sram_enable.json" \
	            "reset_sim.py --views rtl --edit tests/cases/reset_sim_response_unreset.json" \
	            "isolation_sim.py --edit tests/cases/isolation_sim_clamps_open.json" \
	            "isolation_sim.py --no-table-writes" \
	            "isolation_sim.py --edit tests/cases/isolation_sim_sram_enable.json" \
	            "flat_timing.py --modes func --extra-sdc tests/cases/flat_timing_uncertainty.sdc" \
	            "slvt_share.py --def tss_partition=tests/cases/slvt_share_heavy.def" \
	            "ir_rails.py --report tss_partition=tests/cases/ir_rails_partition.json riesa_tss=tests/cases/ir_rails_top_over.json" \
	            "ir_rails.py --report tss_partition=tests/cases/ir_rails_partition.json riesa_tss=tests/cases/ir_rails_top_missing.json" \
	            "ready_path_cells.py $(BUILD) --top-netlist tests/cases/ready_path_hold_cell.v" \
	            "ready_path_cells.py $(BUILD) --partition-netlist tests/cases/ready_path_partition_hold_cell.v"; do \
	  if $(CHECK_ENV) $(PYTHON) scripts/$$run > /dev/null 2>&1; then \
	    echo "checks: passed on a bad input: $$run"; exit 1; \
	  else \
	    echo "checks: fails on a bad input, as it must: $$run"; \
	  fi; \
	done

.PHONY: check-scan-shift check-scan-shift-routed check-reset-sim check-isolation-sim check-flat-timing \
        check-slvt-share check-ir-rails check-ready-path checks checks-bad-inputs

# The bench's invariants checker must pass the design and fire on each planted fault, in Verilator and the simulator
check-invariant-faults:
	$(CHECK_ENV) $(PYTHON) scripts/invariant_faults.py --simulator verilator --simulator $(SIM_RUN)

.PHONY: check-invariant-faults

# The same checks on revision 2's changed layouts, read from its build
# folder, with its own sign-off runs and design
ECO1_CHECK_ENV := $(CHECK_ENV) BUILD=$(BUILD)/eco1 SIGNOFF_SUFFIX=$(GRADE_SUFFIX)_eco1 \
                  CHECK_DESIGN=$(BUILD)/eco1/designs/riesa_tss_eco1.json

checks-eco1: finish-eco1 $(BUILD)/eco1/designs/riesa_tss_eco1.json
	$(ECO1_CHECK_ENV) $(PYTHON) scripts/scan_shift.py --stage routed
	$(ECO1_CHECK_ENV) $(PYTHON) scripts/reset_sim.py
	$(ECO1_CHECK_ENV) $(PYTHON) scripts/isolation_sim.py
	$(ECO1_CHECK_ENV) $(PYTHON) scripts/flat_timing.py
	$(ECO1_CHECK_ENV) $(PYTHON) scripts/slvt_share.py
	GRADE_SUFFIX=$(GRADE_SUFFIX) SIGNOFF_SUFFIX=$(GRADE_SUFFIX)_eco1 $(PYTHON) scripts/ir_rails.py
	$(PYTHON) scripts/ready_path_cells.py $(BUILD)/eco1
	CHECK_DEF=$(tss_partition_ECO1_FINAL)/tss_partition.def $(tss_partition_CHECK) \
	  -log $(tss_partition_ECO1)/check_floorplan.log scripts/check_floorplan.tcl
	CHECK_DEF=$(riesa_tss_ECO1_FINAL)/riesa_tss.def $(riesa_tss_CHECK) \
	  -log $(riesa_tss_ECO1)/check_floorplan.log scripts/check_floorplan.tcl

.PHONY: checks-eco1

# Hold cells of each routed level by class and by the stage that put them
# in, with their area and typical leakage (a report, no check)
HOLD_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram*.lef)
HOLD_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*)
hold-cells: $(ROUTED_DEFS)
	@for level in tss_partition riesa_tss; do \
	  $(PYTHON) scripts/hold_cells.py --layout $(BUILD)/$$level/layout --final $(BUILD)/$$level/final/$$level.def \
	    --lefs $(HOLD_LEFS) $(PARTITION_FINAL_LEF) --liberty $(HOLD_LIBS) > $(BUILD)/$$level/layout/reports/hold_cells.csv \
	    || exit 1; \
	  echo "$$level:"; cat $(BUILD)/$$level/layout/reports/hold_cells.csv; \
	done

.PHONY: hold-cells
