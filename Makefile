# ----------------------------------------------------------------------
# Makefile
# Build of the DWU block from RTL to layout
# ----------------------------------------------------------------------

TOP       := dwu
BUILD     := build/$(TOP)
FUNC_SDC  := constraints/dwu_func.sdc
SHIFT_SDC := constraints/dwu_shift.sdc

# ---------------------------------------------------------------------- sources

DESIGN_JSON  := design.json
design_field  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["$(1)"]))')
RTL_FILES    := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,files))
RTL_INCLUDES := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,inc))

# Macro and kit-cell models serve simulation only, and synthesis takes their Liberty views.
SYNTH_FILES  := $(filter-out rtl/macro/%,$(RTL_FILES))

EQUIV_CLOCKS := clk rg_clk
NETLIST      := $(abspath $(BUILD)/synth/$(TOP).v)

.PHONY: clock-report clock-report-bad design-report design-report-bad model all ci ci-function ci-layout ci-simulation kit-update kit-update-check synth equiv equiv-place floorplan pdn scan scan_stitch place cts route finish signoff clean FORCE
.DELETE_ON_ERROR:

all: equiv equiv-place finish handoff

include tools/tools.mk

# ---------------------------------------------------------------------- content stamps

# A stage runs again when the content of its inputs or its command changes, not when
# only their dates do. Its stamp is rewritten only when the digest changes, and the
# stage depends on the stamp. A finished stage records the digest of its results, so
# a stage whose results come out the same leaves the later stages alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(subst ','"'"',$(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define record
	@sha256sum $(1) > $@
endef

$(DESIGN_JSON):
	@echo "$@ is missing: it lists the RTL files" >&2
	@exit 1

# ---------------------------------------------------------------------- synthesis

SYNTH_DIR := $(BUILD)/synth

$(SYNTH_DIR)/inputs.sha256: $(DESIGN_JSON) $(SYNTH_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS) FORCE
	$(call stamp,$(call SYNTH,$(SYNTH_DIR)) $(SYNTH_VERSION))

$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/$(TOP).v
	$(call SYNTH,$(SYNTH_DIR)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/counts.txt
	$(call record,$(SYNTH_DIR)/$(TOP).v)

synth: $(SYNTH_DIR)/done

# ---------------------------------------------------------------------- equivalence

# The checker refuses paths through links, and the build folder may be one, so each
# check runs in the real folder. The synthesized netlist is compared as written. The
# placed one is written from its database with scan_en held low and without the scan
# outputs, which the RTL ties low.
EQUIV_SYNTH_DIR := $(BUILD)/equiv/synth
EQUIV_SYNTH = real=$$(realpath $(EQUIV_SYNTH_DIR)) && rm -rf $$real/in $$real/report.json && mkdir -p $$real/in && \
              $(call EQUIV_REF,$$real) && \
              $(call EQUIV,$$real,$(abspath $(SYNTH_DIR)/$(TOP).v),$(abspath $(SYNTH_DIR)/stages))

$(EQUIV_SYNTH_DIR)/inputs.sha256: $(SYNTH_DIR)/done $(SYNTH_FILES) $(EQUIV_SCRIPTS) FORCE
	$(call stamp,$(EQUIV_SYNTH) $(EQUIV_VERSION))

$(EQUIV_SYNTH_DIR)/done: $(EQUIV_SYNTH_DIR)/inputs.sha256
	($(EQUIV_SYNTH)) || { tail -5 $(EQUIV_SYNTH_DIR)/*.log $(EQUIV_SYNTH_DIR)/$(EQUIV_RESULT); exit 1; }
	tail -1 $(EQUIV_SYNTH_DIR)/$(EQUIV_RESULT)
	$(call record,$(EQUIV_SYNTH_DIR)/report.json)

EQUIV_PLACE_DIR := $(BUILD)/equiv/place
EQUIV_PLACE = real=$$(realpath $(EQUIV_PLACE_DIR)) && rm -rf $$real/in $$real/report.json && mkdir -p $$real/in && \
              $(call EQUIV_NETLIST,$(BUILD)/place/$(TOP).odb,$$real/in/layout.v,$$real/netlist.log) && \
              $(call EQUIV_REF,$$real,scan_out) && \
              SCAN_ENABLE=scan_en $(call EQUIV,$$real,$$real/in/layout.v,$(abspath $(SYNTH_DIR)/stages))

$(EQUIV_PLACE_DIR)/inputs.sha256: $(BUILD)/place/done $(SYNTH_DIR)/done $(SYNTH_FILES) $(EQUIV_SCRIPTS) FORCE
	$(call stamp,$(EQUIV_PLACE) $(EQUIV_VERSION) $(LAYOUT_VERSION))

$(EQUIV_PLACE_DIR)/done: $(EQUIV_PLACE_DIR)/inputs.sha256
	($(EQUIV_PLACE)) || { tail -5 $(EQUIV_PLACE_DIR)/*.log $(EQUIV_PLACE_DIR)/$(EQUIV_RESULT); exit 1; }
	tail -1 $(EQUIV_PLACE_DIR)/$(EQUIV_RESULT)
	$(call record,$(EQUIV_PLACE_DIR)/report.json)

equiv: $(EQUIV_SYNTH_DIR)/done
equiv-place: $(EQUIV_PLACE_DIR)/done

# ---------------------------------------------------------------------- layout

# Each stage reads the database of the one before it, and its script lives in flow/.
LAYOUT_SHARED := flow/settings.tcl flow/corners.tcl

define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) $(LAYOUT_SHARED) flow/$(1).tcl $(3) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$$(call stamp,$$(call LAYOUT,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) $$(LAYOUT_VERSION))

$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha256
	$$(call LAYOUT,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	$$(call record,$(BUILD)/$(1)/$(TOP).def)

$(1): $(BUILD)/$(1)/done
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/done,flow/dwu_pins.txt))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/done))
$(eval $(call layout_stage,scan,$(BUILD)/pdn/done))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/scan/done))
$(eval $(call layout_stage,place,$(BUILD)/scan_stitch/done))
$(eval $(call layout_stage,cts,$(BUILD)/place/done))
$(eval $(call layout_stage,route,$(BUILD)/cts/done))
$(eval $(call layout_stage,finish,$(BUILD)/route/done,flow/gds.py))

flow/%.tcl:
	@echo "no stage script $@" >&2
	@exit 1

# ---------------------------------------------------------------------- continuous integration

# The bench with its mutants, the placed flow and its equivalence, the early sign-off of
# the placed layout, the floorplan and scan targets, and the kit-update cell list. Each
# own check must also fail, with exit code 1, on the bad case kept for it.
SIGNOFF     := signoff
SIGNOFF_J   := 8
CI_CHECKS   := lock,design,bench,coverage,mutants
CHECK_DIR   := $(BUILD)/check
KIT_UPDATE  := $(BUILD)/kit_update

# The protocol models run outside CI; rumur comes from the distribution.
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y --no-install-recommends rumur; }
	$(MAKE) -C model

kit-update:
	python3 scripts/kit_update.py build $(KIT_UPDATE)

kit-update-check: kit-update
	python3 scripts/kit_update.py check $(KIT_UPDATE)/withdrawn_cells.txt
	python3 scripts/kit_update.py check tests/cases/kit_update/withdrawn_bad.txt > $(KIT_UPDATE)/bad.log; \
	    test $$? -eq 1 || { echo "the withdrawn-cell check passed a bad list" >&2; exit 1; }

ci-function:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_CHECKS) -j $(SIGNOFF_J) --out $(BUILD)/signoff/ci-function

ci-layout: equiv-place
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/ci-early
	@mkdir -p $(CHECK_DIR)
	$(call LAYOUT,scripts/check_layout.tcl,$(CHECK_DIR)/layout.log) || { grep FAIL $(CHECK_DIR)/layout.log; exit 1; }
	DWU_CHECK_CASE=tests/cases/layout_bad.tcl $(call LAYOUT,scripts/check_layout.tcl,$(CHECK_DIR)/layout_bad.log); \
	    test $$? -eq 1 || { echo "the layout check passed a damaged database" >&2; exit 1; }
	grep -q "FAIL pin order" $(CHECK_DIR)/layout_bad.log || { echo "the layout check missed the exchanged pins" >&2; exit 1; }

ci-simulation: ci-layout
	$(MAKE) reset-test reset-test-bad
	$(MAKE) scan-test scan-test-bad STAGE=place

ci: ci-function ci-layout ci-simulation kit-update-check
	@echo "ci: 4 passed, 0 failed"

# ---------------------------------------------------------------------- sign-off

# The sign-off command judges the finished layout, and the own checks cover what it
# does not measure: insertion delay and skew, utilization and SLVT share, the scan
# shift, the four-state reset and the kit-update list. Every check runs, each bad case
# must fail, and the target fails if anything did.
FINAL        := $(BUILD)/finish
SIGNOFF_FLAGS :=
CLOCK_NAMES  := clk rg_clk
OWN_CHECKS   := clock-report clock-report-bad design-report design-report-bad \
                scan-test scan-test-bad reset-test reset-test-bad kit-update-check handoff-check

clock-report: $(FINAL)/done
	DWU_CLOCK_STAGE=finish DWU_CLOCK_NAMES="$(CLOCK_NAMES)" \
	    $(call LAYOUT,scripts/clock_report.tcl,$(FINAL)/clock_report.log) || { tail -20 $(FINAL)/clock_report.log; exit 1; }
	@cat $(FINAL)/clock_report.txt

clock-report-bad: $(FINAL)/done
	@mkdir -p $(CHECK_DIR)
	DWU_CLOCK_STAGE=finish DWU_SKEW_LIMIT=10 $(call LAYOUT,scripts/clock_report.tcl,$(CHECK_DIR)/clock_bad.log); \
	    test $$? -eq 1 || { echo "the clock report passed a 10 ps skew limit" >&2; exit 1; }

design-report: $(FINAL)/done kit-update
	DWU_REPORT_STAGE=finish DWU_WITHDRAWN_LIST=$(abspath $(KIT_UPDATE))/withdrawn_cells.txt \
	    $(call LAYOUT,scripts/design_report.tcl,$(FINAL)/design_report.log) || { tail -20 $(FINAL)/design_report.log; exit 1; }
	@cat $(FINAL)/design_report.txt

design-report-bad: $(FINAL)/done kit-update
	@mkdir -p $(CHECK_DIR)
	DWU_REPORT_STAGE=finish DWU_SLVT_LIMIT=1 DWU_WITHDRAWN_LIST=$(abspath $(KIT_UPDATE))/withdrawn_cells.txt \
	    $(call LAYOUT,scripts/design_report.tcl,$(CHECK_DIR)/design_bad.log); \
	    test $$? -eq 1 || { echo "the design report passed a 1% SLVT limit" >&2; exit 1; }

signoff: $(FINAL)/done
	@status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check STAGE=finish || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------- scan and reset simulation

# The scan shift test runs on the netlist of a layout stage, the final one
# unless STAGE names another. Each simulation must end with its PASS line,
# and each bad case with its FAIL line and a non-zero exit.
STAGE       ?= finish
SCAN_DIR     = $(BUILD)/scan_test/$(STAGE)
CHAIN_LIST  := $(BUILD)/scan_stitch/chains.txt
RESET_DIR   := $(BUILD)/reset_test
SIM_CELLS   := $(BUILD)/sim_cells/cells.v
SIM_MODELS  := $(wildcard rtl/macro/*.v)

.PHONY: scan-test scan-test-bad reset-test reset-test-bad

$(SIM_CELLS): scripts/sim_cells.py $(SIM_MODELS)
	python3 scripts/sim_cells.py $@ $(SIM_MODELS)

# $(1) label, $(2) log, $(3) command
define expect_pass
	@$(3) > $(2) 2>&1; status=$$?; grep -h -e '-test: PASS' -e '-test: FAIL' $(2) | tail -1; \
	    if [ $$status -eq 0 ] && grep -q -e '-test: PASS' $(2); then echo "$(1): PASS"; \
	    else echo "$(1): FAIL, exit $$status, see $(2)"; exit 1; fi
endef

define expect_fail
	@$(3) > $(2) 2>&1; status=$$?; grep -h -e '-test: PASS' -e '-test: FAIL' $(2) | tail -1; \
	    if [ $$status -ne 0 ] && grep -q -e '-test: FAIL' $(2); then echo "$(1): failed as it must"; \
	    else echo "$(1): did not fail on its bad case, exit $$status, see $(2)"; exit 1; fi
endef

# The netlist is written again on every run, so that no stale copy is tested.
define scan_netlist
	@mkdir -p $(SCAN_DIR)
	$(call LAYOUT_NETLIST,$(STAGE),$(SCAN_DIR)/$(TOP).v,$(SCAN_DIR)/netlist.log) || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }
endef

# $(1) folder, $(2) netlist
define scan_bench
	python3 tests/scan/scan_bench.py $(2) $(CHAIN_LIST) $(1) > $(1)/bench.log || { cat $(1)/bench.log; exit 1; }
	@tail -1 $(1)/bench.log
	printf '%s\n' $(abspath $(SIM_CELLS) $(SIM_MODELS) $(2) $(1)/scan_tb.sv) > $(1)/files.f
endef

scan-test: $(BUILD)/$(STAGE)/done $(SIM_CELLS) $(CHAIN_LIST)
	$(call scan_netlist)
	$(call scan_bench,$(SCAN_DIR),$(SCAN_DIR)/$(TOP).v)
	$(call expect_pass,scan-test $(STAGE),$(SCAN_DIR)/sim.log,$(call SIM_GATES,$(SCAN_DIR)/files.f,scan_tb,1))

# One copy of the netlist has a chain cut, the other two flops of a chain exchanged.
scan-test-bad: $(BUILD)/$(STAGE)/done $(SIM_CELLS) $(CHAIN_LIST)
	$(call scan_netlist)
	@mkdir -p $(SCAN_DIR)/cut $(SCAN_DIR)/reorder
	python3 tests/cases/scan_bad.py cut $(SCAN_DIR)/$(TOP).v $(CHAIN_LIST) $(SCAN_DIR)/cut/$(TOP).v
	$(call scan_bench,$(SCAN_DIR)/cut,$(SCAN_DIR)/cut/$(TOP).v)
	$(call expect_fail,scan-test $(STAGE) cut chain,$(SCAN_DIR)/cut/sim.log,$(call SIM_GATES,$(SCAN_DIR)/cut/files.f,scan_tb,1))
	python3 tests/cases/scan_bad.py reorder $(SCAN_DIR)/$(TOP).v $(CHAIN_LIST) $(SCAN_DIR)/reorder/$(TOP).v
	$(call scan_bench,$(SCAN_DIR)/reorder,$(SCAN_DIR)/reorder/$(TOP).v)
	$(call expect_fail,scan-test $(STAGE) reordered chain,$(SCAN_DIR)/reorder/sim.log,$(call SIM_GATES,$(SCAN_DIR)/reorder/files.f,scan_tb,1))

# The RTL runs with the macro models, the synthesized netlist also with the
# kit's cell models.
reset-test: $(SIM_CELLS) $(SYNTH_DIR)/done
	@mkdir -p $(RESET_DIR)/rtl $(RESET_DIR)/synth
	printf '%s\n' $(addprefix +incdir+,$(abspath $(RTL_INCLUDES))) $(abspath $(SYNTH_FILES) $(SIM_MODELS) tests/reset/reset_tb.sv) \
	    > $(RESET_DIR)/rtl/files.f
	$(call expect_pass,reset-test rtl,$(RESET_DIR)/rtl/sim.log,$(call SIM_RTL,$(RESET_DIR)/rtl/files.f,reset_tb,1))
	printf '%s\n' $(abspath $(SIM_CELLS) $(SIM_MODELS) $(SYNTH_DIR)/$(TOP).v tests/reset/reset_tb.sv) > $(RESET_DIR)/synth/files.f
	$(call expect_pass,reset-test synthesized netlist,$(RESET_DIR)/synth/sim.log,$(call SIM_GATES,$(RESET_DIR)/synth/files.f,reset_tb,1))

# The configuration registers lose their reset in a copy of their RTL.
reset-test-bad:
	@mkdir -p $(RESET_DIR)/bad
	python3 tests/cases/reset_bad.py rtl/dwu_config.sv $(RESET_DIR)/bad/dwu_config.sv
	printf '%s\n' $(addprefix +incdir+,$(abspath $(RTL_INCLUDES))) \
	    $(abspath $(patsubst rtl/dwu_config.sv,$(RESET_DIR)/bad/dwu_config.sv,$(SYNTH_FILES)) $(SIM_MODELS) tests/reset/reset_tb.sv) \
	    > $(RESET_DIR)/bad/files.f
	$(call expect_fail,reset-test without a configuration reset,$(RESET_DIR)/bad/sim.log,$(call SIM_RTL,$(RESET_DIR)/bad/files.f,reset_tb,1))

# ---------------------------------------------------------------------- hand-off views

# The views are written from the finished database into one folder, and the
# stamps, logs and model SDC of their runs into another beside it.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_RUN     := $(BUILD)/handoff_run
HANDOFF_CORNERS := SS TT FF
MODEL_SDC       := $(HANDOFF_RUN)/$(TOP)_model.sdc
HANDOFF_FAULTS  := lef-pin pin-order liberty-pin fast-view spef-net model-sdc

.PHONY: handoff handoff-check

# The timing models read the functional SDC without its input driver, because
# they would count that driver's delay into every arc.
$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell" >&2; exit 1; }

$(HANDOFF_RUN)/views.sha256: $(FINAL)/done $(LAYOUT_SHARED) flow/handoff.tcl FORCE
	$(call stamp,$(call LAYOUT_HANDOFF,$(HANDOFF_RUN)/views.log) $(LAYOUT_VERSION))

$(HANDOFF_RUN)/views.done: $(HANDOFF_RUN)/views.sha256
	$(call LAYOUT_HANDOFF,$(HANDOFF_RUN)/views.log) || { tail -20 $(HANDOFF_RUN)/views.log; exit 1; }
	$(call record,$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pins.txt)

# Each corner runs in a session of its own.
define timing_view
$(HANDOFF_RUN)/$(1).sha256: $(FINAL)/done $(LAYOUT_SHARED) flow/timing_view.tcl $(MODEL_SDC) FORCE
	$$(call stamp,$$(call LAYOUT_TIMING_VIEW,$(1),$(MODEL_SDC),$(HANDOFF_RUN)/$(1).log) $$(LAYOUT_VERSION))

$(HANDOFF_RUN)/$(1).done: $(HANDOFF_RUN)/$(1).sha256
	$$(call LAYOUT_TIMING_VIEW,$(1),$(MODEL_SDC),$(HANDOFF_RUN)/$(1).log) || { tail -20 $(HANDOFF_RUN)/$(1).log; exit 1; }
	$$(call record,$(HANDOFF_DIR)/$(TOP)_$(1).lib $(HANDOFF_DIR)/$(TOP)_$(1).spef)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view,$(corner))))

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL)/done
	@mkdir -p $(@D)
	cp $(FINAL)/$(TOP).gds $@

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_RUN)/views.done $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/$(corner).done) \
         $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
	@ls $(HANDOFF_DIR)

# The views must agree, and the check must fail on each planted fault with the
# view that holds it. The bad cases take the SS and FF corners only.
handoff-check: handoff
	python3 scripts/check_handoff.py $(HANDOFF_DIR) --top $(TOP) --corners $(HANDOFF_CORNERS) --model-sdc $(MODEL_SDC)
	@for fault in $(HANDOFF_FAULTS); do \
	    bad=$(HANDOFF_RUN)/bad/$$fault; \
	    view=$$(python3 tests/cases/handoff_bad.py $$fault $(HANDOFF_DIR) $(MODEL_SDC) $$bad) || exit 1; \
	    python3 scripts/check_handoff.py $$bad --top $(TOP) --corners SS FF --model-sdc $$bad/model.sdc > $$bad.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "FAIL $$view:" $$bad.log; then echo "handoff-check $$fault: failed as it must"; \
	    else echo "handoff-check $$fault: did not fail in $$view, exit $$status, see $$bad.log" >&2; exit 1; fi; \
	done
