# ----------------------------------------------------------------------
# Makefile
# Build of the DWU block from RTL to layout
# ----------------------------------------------------------------------

# ---------------------------------------------------------------------- levels

# LEVEL selects the level that the rules build and check: dwu, the frozen
# block, dwu_eco, the frozen block after the kit-update ECO, dwu_q256,
# the derivative with the 256-entry queue, built from its RTL on the
# updated kit, dwu_q256_eco, the derivative after its functional ECO, or
# dwu_q256_1g2, the speed grade of dwu_q256_eco at 1.2 GHz, built from its
# RTL, or dwu_q256_lp, dwu_q256_eco at 1.0 GHz with its macro clocks gated,
# also built from its RTL, or dwu_q256_compact, dwu_q256_lp in a smaller
# outline under its own cell name, or dwu_q256_3buf, dwu_q256_lp with a
# third tile buffer in an outline and under a cell name of its own. dwu_eco starts from the synthesis and layout of dwu, and dwu_q256_eco
# from the finished layout of dwu_q256, which it only reads. The targets
# signoff, ci, handoff and all serve every level.
LEVELS := dwu dwu_eco dwu_q256 dwu_q256_eco dwu_q256_1g2 dwu_q256_lp dwu_q256_compact dwu_q256_3buf

# Levels built from a patched copy of the sources with layout settings of their own
OWN_FLOW_LEVELS := dwu_q256_1g2 dwu_q256_lp dwu_q256_compact dwu_q256_3buf
LEVEL  ?= dwu

FUNC_SDC  := $(if $(filter dwu_q256_1g2,$(LEVEL)),constraints/dwu_q256_1g2_func.sdc,constraints/dwu_func.sdc)

# Synthesis margins of the speed grade, and of the low-power and three-buffer
# levels, read after the functional constraints
SYNTH_MARGIN_SDC := $(if $(filter dwu_q256_1g2,$(LEVEL)),constraints/dwu_q256_1g2_synth.sdc)
SYNTH_MARGIN_SDC += $(if $(filter dwu_q256_lp dwu_q256_3buf,$(LEVEL)),constraints/dwu_q256_lp_synth.sdc)
SYNTH_MARGIN_SDC := $(strip $(SYNTH_MARGIN_SDC))
SHIFT_SDC := constraints/dwu_shift.sdc
FROZEN    := build/dwu
BUILD_ECO := build/dwu_eco

# Withdrawn cells, their replacements and the scaled RC of the kit update
KIT_UPDATE       := $(FROZEN)/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,withdrawn_cells.txt withdrawn_cells.tsv replacements.tcl \
                      replacements.tsv set_rc.tcl rcx_patterns.rules)

# The derivative uses no withdrawn cell from synthesis on, and every
# stage estimates and extracts its wires with the scaled RC. Its ECO keeps
# the cell name dwu_q256 and the derivative's layout settings, and builds
# in a folder of its own from the patched copy of the sources that its
# design description names. The speed grade keeps that cell name and pin
# order, and has layout settings of its own, as has the low-power level.
# The compact and three-buffer levels' outlines and pins differ, so their
# views take a cell name and pin order of their own.
OWN_TOP_LEVELS := dwu_q256_compact dwu_q256_3buf
ifneq ($(filter dwu_q256 dwu_q256_eco $(OWN_FLOW_LEVELS),$(LEVEL)),)
TOP             := $(if $(filter $(OWN_TOP_LEVELS),$(LEVEL)),$(LEVEL),dwu_q256)
DESIGN_JSON     := designs/$(LEVEL).json
PIN_ORDER       := flow/$(TOP)_pins.txt
WITHDRAWN_CELLS := $(KIT_UPDATE)/withdrawn_cells.txt
LAYER_RC        := $(KIT_UPDATE)/set_rc.tcl
RC_RULES        := $(KIT_UPDATE)/rcx_patterns.rules
LEVEL_KIT       := $(WITHDRAWN_CELLS) $(LAYER_RC) $(RC_RULES)
LAYOUT_LEVEL    := DWU_TOP=$(TOP) DWU_LEVEL=$(if $(filter $(OWN_FLOW_LEVELS),$(LEVEL)),$(LEVEL),dwu_q256) DWU_PIN_ORDER=$(PIN_ORDER) \
                   DWU_RC_TCL=$(abspath $(LAYER_RC)) DWU_RCX_RULES=$(abspath $(RC_RULES)) \
                   DWU_WITHDRAWN=$(abspath $(WITHDRAWN_CELLS))
else ifneq ($(filter dwu dwu_eco,$(LEVEL)),)
TOP             := dwu
DESIGN_JSON     := design.json
PIN_ORDER       := flow/dwu_pins.txt
else
$(error LEVEL is one of $(LEVELS), not $(LEVEL))
endif

ifeq ($(LEVEL),dwu_q256_eco)
BUILD := build/dwu_q256_eco
START := build/dwu_q256
else ifneq ($(filter $(OWN_FLOW_LEVELS),$(LEVEL)),)
BUILD := build/$(LEVEL)
else
BUILD := build/$(TOP)
endif

# ---------------------------------------------------------------------- sources

design_field  = $(shell python3 scripts/design_field.py $(DESIGN_JSON) $(1))
RTL_FILES    := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,files))
RTL_INCLUDES := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,inc))

# The defines of the design description go to synthesis, to the reference
# of the equivalence check and to every simulation, the bench's to the
# simulations as well.
RTL_DEFINES   := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,defines))
BENCH_DEFINES := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,bench defines))
SIM_LEVEL     := $(RTL_DEFINES) $(filter-out $(RTL_DEFINES),$(BENCH_DEFINES))

# Macro and kit-cell models serve simulation only, and synthesis takes their Liberty views.
SYNTH_FILES  := $(filter-out rtl/macro/%,$(RTL_FILES))

EQUIV_CLOCKS := clk rg_clk
NETLIST      := $(abspath $(BUILD)/synth/$(TOP).v)

.PHONY: eco-paths eco-source eco-compare eco-compare-bad eco-patch eco-spares images own-checks macro-check macro-check-bad eco-census eco-census-bad eco-swap eco-place eco-route eco-repair eco-finish \
        clock-report clock-report-bad design-report design-report-bad layout-check layout-check-bad equiv-release equiv-release-bad \
        model all ci ci-function ci-layout ci-simulation ci-flows ci-flow-lp ci-flow-compact ci-gates ci-function-dwu ci-function-dwu_q256 level-dwu level-dwu_q256 \
        kit-update kit-update-check synth equiv equiv-place floorplan pdn scan scan_stitch place cts route finish signoff clean FORCE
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
	@new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(subst ','"'"',$(1))'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define record
	@sha256sum $(1) > $@
endef

$(DESIGN_JSON):
	@echo "$@ is missing: it lists the RTL files" >&2
	@exit 1

# ---------------------------------------------------------------------- synthesis

SYNTH_DIR := $(BUILD)/synth

$(SYNTH_DIR)/inputs.sha256: $(DESIGN_JSON) $(SYNTH_FILES) $(FUNC_SDC) $(SYNTH_MARGIN_SDC) $(SYNTH_SCRIPTS) $(WITHDRAWN_CELLS) $(LAYER_RC) FORCE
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
	($(EQUIV_SYNTH)) || { tail -n 5 $(EQUIV_SYNTH_DIR)/*.log $(EQUIV_SYNTH_DIR)/$(EQUIV_RESULT); exit 1; }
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
	($(EQUIV_PLACE)) || { tail -n 5 $(EQUIV_PLACE_DIR)/*.log $(EQUIV_PLACE_DIR)/$(EQUIV_RESULT); exit 1; }
	tail -1 $(EQUIV_PLACE_DIR)/$(EQUIV_RESULT)
	$(call record,$(EQUIV_PLACE_DIR)/report.json)

equiv: $(EQUIV_SYNTH_DIR)/done
equiv-place: $(EQUIV_PLACE_DIR)/done

# ---------------------------------------------------------------------- frozen RTL equivalence

# The frozen block synthesized at this commit must be equal to its RTL as
# last changed, at the repair of the mixed-stream rate and the resend, which
# is read from the history into the build folder. A clone without that
# commit fails. The bad case compares the same netlist with that RTL in
# which one counter counts down.
ifeq ($(TOP),dwu)
RELEASE           := 3c268ed
EQUIV_RELEASE_DIR := $(BUILD)/equiv/release
RELEASE_RTL       := $(EQUIV_RELEASE_DIR)/source
release_field      = $(shell git show $(RELEASE):design.json 2> /dev/null | python3 scripts/design_field.py /dev/stdin $(1) 2> /dev/null)
RELEASE_FILES      = $(addprefix $(RELEASE_RTL)/,$(filter-out rtl/macro/%,$(call release_field,files)))

# $(1) folder of the check
EQUIV_RELEASE = real=$$(realpath $(1)) && rm -rf $$real/in $$real/report.json && mkdir -p $$real/in && \
                $(call EQUIV_REF,$$real) && \
                $(call EQUIV,$$real,$(abspath $(SYNTH_DIR)/$(TOP).v),$(abspath $(SYNTH_DIR)/stages))

$(RELEASE_RTL)/done: FORCE
	@git cat-file -e $(RELEASE)^{commit} 2> /dev/null || \
	    { echo "commit $(RELEASE) of the frozen RTL is not in this clone: clone with history" >&2; exit 1; }
	rm -rf $(RELEASE_RTL) && mkdir -p $(RELEASE_RTL)
	git archive $(RELEASE) design.json rtl | tar -x -C $(RELEASE_RTL)
	@test -n "$(RELEASE_FILES)" || { echo "no RTL files in the design description of commit $(RELEASE)" >&2; exit 1; }
	git rev-parse $(RELEASE) > $@

equiv-release: private SYNTH_FILES  = $(RELEASE_FILES)
equiv-release: private RTL_INCLUDES = $(call release_field,inc)
equiv-release: private RTL_DEFINES  = $(call release_field,defines)
equiv-release: $(SYNTH_DIR)/done $(RELEASE_RTL)/done
	@mkdir -p $(EQUIV_RELEASE_DIR)/good
	($(call EQUIV_RELEASE,$(EQUIV_RELEASE_DIR)/good)) || \
	    { tail -n 5 $(EQUIV_RELEASE_DIR)/good/*.log $(EQUIV_RELEASE_DIR)/good/$(EQUIV_RESULT); exit 1; }
	tail -1 $(EQUIV_RELEASE_DIR)/good/$(EQUIV_RESULT)

equiv-release-bad: private SYNTH_FILES  = $(patsubst $(RELEASE_RTL)/rtl/dwu_counters.sv,$(EQUIV_RELEASE_DIR)/changed/dwu_counters.sv,$(RELEASE_FILES))
equiv-release-bad: private RTL_INCLUDES = $(call release_field,inc)
equiv-release-bad: private RTL_DEFINES  = $(call release_field,defines)
equiv-release-bad: $(SYNTH_DIR)/done $(RELEASE_RTL)/done
	@mkdir -p $(EQUIV_RELEASE_DIR)/bad $(EQUIV_RELEASE_DIR)/changed
	python3 tests/cases/release_bad.py $(RELEASE_RTL)/rtl/dwu_counters.sv $(EQUIV_RELEASE_DIR)/changed/dwu_counters.sv
	($(call EQUIV_RELEASE,$(EQUIV_RELEASE_DIR)/bad)); \
	    status=$$?; test $$status -eq 1 || \
	    { echo "the release equivalence did not fail on a changed counter, exit $$status" >&2; exit 1; }
	tail -1 $(EQUIV_RELEASE_DIR)/bad/$(EQUIV_RESULT)
endif

# ---------------------------------------------------------------------- layout

# Each stage reads the database of the one before it, and its script lives in flow/.
# The environment of the level names its top, pin order and kit files.
LAYOUT_SHARED := flow/settings.tcl flow/corners.tcl

define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) $(LAYOUT_SHARED) flow/$(1).tcl $(3) $(FUNC_SDC) $(SHIFT_SDC) $(LEVEL_KIT) FORCE
	$$(call stamp,$$(call LAYOUT,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) $$(LAYOUT_VERSION))

$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha256
	$$(call LAYOUT,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	$$(call record,$(BUILD)/$(1)/$(TOP).def)

$(1): $(BUILD)/$(1)/done
endef

# The functional ECO of the derivative has no flow of its own: its stages
# follow in their own section. The low-power and the compact level place
# the spare-cell clusters of the ECO's plan between the clock tree and
# routing. The speed grade, whose rows are fuller, and the three-buffer
# level, whose outline is wider, take that plan with one more column.
SPARE_PLAN := $(if $(filter dwu_q256_3buf,$(LEVEL)),threebuf/dwu_q256_3buf/spares.txt,$(if $(filter dwu_q256_1g2,$(LEVEL)),grade/dwu_q256_1g2/spares.txt,$(if $(filter $(OWN_FLOW_LEVELS),$(LEVEL)),eco/dwu_q256_eco/spares.txt)))

ifneq ($(LEVEL),dwu_q256_eco)
$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/done,$(PIN_ORDER) flow/queue_$(TOP).tcl $(if $(filter $(OWN_FLOW_LEVELS),$(LEVEL)),flow/queue_$(LEVEL).tcl)))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/done))
$(eval $(call layout_stage,scan,$(BUILD)/pdn/done))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/scan/done))
$(eval $(call layout_stage,place,$(BUILD)/scan_stitch/done))
$(eval $(call layout_stage,cts,$(BUILD)/place/done))
ifneq ($(filter $(OWN_FLOW_LEVELS),$(LEVEL)),)
$(eval $(call layout_stage,spares,$(BUILD)/cts/done,$(SPARE_PLAN)))
$(eval $(call layout_stage,route,$(BUILD)/spares/done))
$(eval $(call layout_stage,repair,$(BUILD)/route/done))
$(eval $(call layout_stage,finish,$(BUILD)/repair/done,flow/gds.py))
else ifeq ($(LEVEL),dwu_q256)
$(eval $(call layout_stage,route,$(BUILD)/cts/done))
$(eval $(call layout_stage,repair,$(BUILD)/route/done))
$(eval $(call layout_stage,finish,$(BUILD)/repair/done,flow/gds.py))
else
$(eval $(call layout_stage,route,$(BUILD)/cts/done))
$(eval $(call layout_stage,finish,$(BUILD)/route/done,flow/gds.py))
endif
endif

flow/%.tcl:
	@echo "no stage script $@" >&2
	@exit 1

flow/%_pins.txt:
	@echo "no pin order $@" >&2
	@exit 1

# ---------------------------------------------------------------------- kit-update ECO

# The ECO starts from the frozen block's finished database and never
# changes the frozen flow. Each stage reads the one before it, and its
# script lives in eco/. Its rules exist at the levels of the frozen block.
ifeq ($(TOP),dwu)
ECO_SHARED := $(LAYOUT_SHARED) eco/settings.tcl $(KIT_UPDATE_FILES)
ECO_ENV     = DWU_ECO_BUILD=$(abspath $(BUILD_ECO)) DWU_KIT_UPDATE=$(abspath $(KIT_UPDATE)) \
              DWU_FROZEN_DB=$(abspath $(FROZEN))/finish/dwu.odb

define eco_stage
$(BUILD_ECO)/$(1)/inputs.sha256: $(2) $(ECO_SHARED) eco/$(1).tcl $(3) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$$(call stamp,$$(ECO_ENV) $$(call LAYOUT,eco/$(1).tcl,$(BUILD_ECO)/$(1)/$(1).log) $$(LAYOUT_VERSION))

$(BUILD_ECO)/$(1)/done: $(BUILD_ECO)/$(1)/inputs.sha256
	$$(ECO_ENV) $$(call LAYOUT,eco/$(1).tcl,$(BUILD_ECO)/$(1)/$(1).log) || { tail -20 $(BUILD_ECO)/$(1)/$(1).log; exit 1; }
	$$(call record,$(BUILD_ECO)/$(1)/dwu.def)

eco-$(1): $(BUILD_ECO)/$(1)/done
endef

$(eval $(call eco_stage,swap,$(FROZEN)/finish/done))
$(eval $(call eco_stage,place,$(BUILD_ECO)/swap/done))
$(eval $(call eco_stage,route,$(BUILD_ECO)/place/done))
$(eval $(call eco_stage,repair,$(BUILD_ECO)/route/done))
$(eval $(call eco_stage,finish,$(BUILD_ECO)/repair/done,flow/gds.py))

eco/%.tcl:
	@echo "no ECO stage script $@" >&2
	@exit 1
endif

# ---------------------------------------------------------------------- patched source copies

# A level whose RTL, bench or model differs from the released sources is
# built from a copy in its own folder, with its patches applied in order.
# Each patch must apply exactly, without fuzz or offset. The copy is made
# again when a patch or a source is added, removed or changed.
# $(1) copy folder, $(2) patches, $(3) folder named when none is found
COPIED_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macro/*.v tb/*.sv model/*.py))

define patched_copy
$(1).sha256: $(2) $(COPIED_SOURCES) FORCE
	$$(call stamp,patch -p1 --fuzz=0)

$(1)/done: $(1).sha256
	@test -n "$(2)" || { echo "no patch in $(3)" >&2; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb model $(1)/
	for patch in $(2); do \
	    log=$(1)/$$$$(basename $$$$patch).log; \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) -i $$(abspath $$$$patch) > $$$$log 2>&1 || \
	        { cat $$$$log; echo "$$$$patch does not apply" >&2; exit 1; }; \
	    ! grep -v '^patching file' $$$$log || { echo "$$$$patch does not apply exactly" >&2; exit 1; }; \
	done
	cd $(1) && sha256sum $$$$(find rtl tb model -type f | sort) > done

$$(filter $(1)/%,$$(SYNTH_FILES) $$(BENCH_FILES)): $(1)/done
	@test -f $$@ || { echo "the patched copy has no $$@" >&2; exit 1; }
endef

# ---------------------------------------------------------------------- functional ECO of the derivative

# dwu_q256_eco changes the identifier by a patch in eco/dwu_q256_eco that
# make applies to a copy of the RTL, the bench and the model in the level's
# folder; the released sources stay as they are. The copy is synthesized
# with the settings of dwu_q256 into the ECO's reference netlist, which is
# compared with the derivative's synthesized netlist. The ECO's stages
# start from the derivative's finished database, each reads the one before
# it and saves its own, and their scripts live in eco/dwu_q256_eco.
ifeq ($(LEVEL),dwu_q256_eco)
ECO_DIR     := eco/dwu_q256_eco
ECO_SRC     := $(BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
BENCH_FILES := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,bench files))

$(eval $(call patched_copy,$(ECO_SRC),$(ECO_PATCHES),$(ECO_DIR)))

eco-source: $(ECO_SRC)/done

# Slack at the queue macros' read address and write data pins, on the start
# database and on the ECO's, extracted alike
ECO_PATHS = DWU_PATHS_DB=$(abspath $(2))/finish/$(TOP).odb DWU_PATHS_LABEL=$(1) DWU_PATHS_REPORT=$(abspath $(BUILD))/check/paths_$(1).txt \
            $(call LAYOUT_IN,$(2),scripts/eco_paths.tcl,$(BUILD)/check/paths_$(1).log) || { tail -5 $(BUILD)/check/paths_$(1).log; exit 1; }

eco-paths: $(START)/finish/done $(BUILD)/finish/done
	@mkdir -p $(BUILD)/check
	$(call ECO_PATHS,start,$(START))
	$(call ECO_PATHS,eco,$(BUILD))
	@cat $(BUILD)/check/paths_start.txt $(BUILD)/check/paths_eco.txt

# The macros keep the places and orientations of the start database.
macro-check: $(START)/finish/done $(BUILD)/finish/done
	python3 scripts/check_macros.py $(START)/finish/$(TOP).def $(BUILD)/finish/$(TOP).def 16

macro-check-bad: $(START)/finish/done $(BUILD)/finish/done
	@mkdir -p $(BUILD)/check
	python3 tests/cases/macro_bad.py $(BUILD)/finish/$(TOP).def $(BUILD)/check/macro_bad.def
	python3 scripts/check_macros.py $(START)/finish/$(TOP).def $(BUILD)/check/macro_bad.def 16 > $(BUILD)/check/macro_bad.log; \
	    test $$? -eq 1 || { echo "the macro check passed a moved macro" >&2; exit 1; }

# The start level's synthesis and layout are built by its own rules.
$(START)/synth/done $(START)/finish/done: FORCE
	$(MAKE) --no-print-directory $@ LEVEL=dwu_q256

# Step 2 of the ECO: the two synthesized netlists are compared register by
# register. They must differ exactly at the registers that the patch
# declares, the read data bits whose value the identifier changes.
ECO_COMPARE_DIR := $(BUILD)/compare
ECO_COMPARE      = mkdir -p $(1) && $(call EQUIV_COMPARE,$$(realpath $(1)),$(START)/synth/$(TOP).v,$(2),$(ECO_DIR)/changed_registers.txt)

$(ECO_COMPARE_DIR)/inputs.sha256: $(START)/synth/done $(SYNTH_DIR)/done $(ECO_DIR)/changed_registers.txt scripts/eco_compare.py \
                                  $(EQUIV_COMPARE_SCRIPT) FORCE
	$(call stamp,$(call ECO_COMPARE,$(ECO_COMPARE_DIR),$(SYNTH_DIR)/$(TOP).v) $(EQUIV_VERSION))

$(ECO_COMPARE_DIR)/done: $(ECO_COMPARE_DIR)/inputs.sha256
	($(call ECO_COMPARE,$(ECO_COMPARE_DIR),$(SYNTH_DIR)/$(TOP).v)) > $(ECO_COMPARE_DIR)/compare.txt || \
	    { cat $(ECO_COMPARE_DIR)/compare.txt; exit 1; }
	cat $(ECO_COMPARE_DIR)/compare.txt
	$(call record,$(ECO_COMPARE_DIR)/compare.txt)

eco-compare: $(ECO_COMPARE_DIR)/done

# The bad case changes one gate outside the identifier's cone, in a copy of
# the reference netlist, and the comparison must fail and name its register.
eco-compare-bad: $(ECO_COMPARE_DIR)/done
	@mkdir -p $(ECO_COMPARE_DIR)/bad
	python3 tests/cases/compare_bad.py $(SYNTH_DIR)/$(TOP).v $(ECO_COMPARE_DIR)/bad/reference.v
	($(call ECO_COMPARE,$(ECO_COMPARE_DIR)/bad,$(ECO_COMPARE_DIR)/bad/reference.v)) > $(ECO_COMPARE_DIR)/bad/compare.txt; \
	    test $$? -eq 1 || { echo "the comparison passed a netlist changed outside the identifier" >&2; exit 1; }
	grep -q "^FAIL .* not declared" $(ECO_COMPARE_DIR)/bad/compare.txt || \
	    { echo "the comparison did not name a register outside the declared change" >&2; exit 1; }
	@grep FAIL $(ECO_COMPARE_DIR)/bad/compare.txt

# ---- identifier bench bad case

# The patched bench runs its ring test on the released RTL, which reads the
# identifier of a 128-entry queue at 256 entries. The run must fail, and
# every error must be a read of ID. It must first pass on the patched RTL,
# so that the failure comes from the identifier alone.
.PHONY: eco-bench-bad

BENCH_BAD_DIR   := $(BUILD)/bench_bad
BENCH_TOP       := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,bench top))
BENCH_TIMESCALE := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,bench timescale))
BENCH_RING      := +test=ring +period_ns=1.0
RELEASED_FILES  := $(patsubst $(ECO_SRC)/%,%,$(SYNTH_FILES))

# $(1) folder, $(2) RTL files
define bench_bad_run
	@mkdir -p $(1)
	printf '%s\n' $(call SIM_DEFINES,$(SIM_LEVEL)) $(abspath $(2) $(wildcard rtl/macro/*.v) $(BENCH_FILES)) > $(1)/files.f
	$(call SIM_BENCH,$(1)/files.f,$(BENCH_TOP),1,$(BENCH_TIMESCALE),$(BENCH_RING)) > $(1)/sim.log 2>&1; \
	    echo "exit $$?" >> $(1)/sim.log
endef

eco-bench-bad: $(ECO_SRC)/done $(BENCH_FILES)
	$(call bench_bad_run,$(BENCH_BAD_DIR)/patched,$(SYNTH_FILES))
	@tail -2 $(BENCH_BAD_DIR)/patched/sim.log | tr '\n' ' ' | grep -qx 'BENCH PASS exit 0 ' || \
	    { grep -e '^ERROR' -e '^BENCH' -e '^exit' $(BENCH_BAD_DIR)/patched/sim.log; \
	      echo "the patched bench does not pass on the patched RTL" >&2; exit 1; }
	$(call bench_bad_run,$(BENCH_BAD_DIR)/released,$(RELEASED_FILES))
	@grep -qx 'BENCH FAIL' $(BENCH_BAD_DIR)/released/sim.log || \
	    { tail -5 $(BENCH_BAD_DIR)/released/sim.log; echo "the patched bench passed the released RTL" >&2; exit 1; }
	@grep -q 'ring register 00 reads 44570100, expected 44570110' $(BENCH_BAD_DIR)/released/sim.log || \
	    { echo "the ring run did not fail on the identifier" >&2; exit 1; }
	@! grep '^ERROR' $(BENCH_BAD_DIR)/released/sim.log | grep -v -e ' register 00 reads ' -e ' address 00 data ' || \
	    { echo "the ring run failed on more than the identifier" >&2; exit 1; }
	@grep '^ERROR' $(BENCH_BAD_DIR)/released/sim.log
	@echo "eco-bench-bad: the ring run failed on the identifier, as it must"

# ---- gate duty

# The workload run of the design description runs on the ECO's RTL with
# gate_duty bound into dwu, which writes the macro accesses and the planned
# gate enables of every clock. gate_duty.py reads the trace and the run's
# log, and fails when an access meets a closed enable.
.PHONY: gate-duty gate-duty-runs gate-duty-bad

GATE_DUTY_DIR   := $(BUILD)/gate_duty
GATE_DUTY_BENCH := $(wildcard rtl/macro/*.v) $(BENCH_FILES) tests/power/gate_duty.sv

gate-duty: $(ECO_SRC)/done $(BENCH_FILES)
	rm -rf $(GATE_DUTY_DIR) && mkdir -p $(GATE_DUTY_DIR)
	@printf '%s\n' $(call SIM_DEFINES,$(SIM_LEVEL)) $(abspath $(SYNTH_FILES) $(GATE_DUTY_BENCH)) > $(GATE_DUTY_DIR)/files.f
	python3 tests/lockstep/bench_runs.py $(DESIGN_JSON) | grep '^workload ' > $(GATE_DUTY_DIR)/run.txt
	read -r run seed plusargs < $(GATE_DUTY_DIR)/run.txt; \
	    $(call SIM_BENCH,$(GATE_DUTY_DIR)/files.f,$(BENCH_TOP),$$seed,$(BENCH_TIMESCALE),$$plusargs +gate_duty=$(GATE_DUTY_DIR)/trace.txt) \
	        > $(GATE_DUTY_DIR)/sim.log 2>&1 || { tail -5 $(GATE_DUTY_DIR)/sim.log; exit 1; }
	python3 scripts/gate_duty.py $(GATE_DUTY_DIR)/trace.txt $(GATE_DUTY_DIR)/sim.log > $(GATE_DUTY_DIR)/duty.txt; \
	    status=$$?; cat $(GATE_DUTY_DIR)/duty.txt; exit $$status

# The workload has no immediate write, so the enables are also judged on
# every other bench run of the description.
gate-duty-runs: $(ECO_SRC)/done $(BENCH_FILES) gate-duty
	python3 tests/lockstep/bench_runs.py $(DESIGN_JSON) | grep -v '^workload ' > $(GATE_DUTY_DIR)/runs.txt
	@status=0; \
	while read -r run seed plusargs; do \
	    $(call SIM_BENCH,$(GATE_DUTY_DIR)/files.f,$(BENCH_TOP),$$seed,$(BENCH_TIMESCALE),$$plusargs +gate_duty=$(GATE_DUTY_DIR)/$$run.trace) \
	        > $(GATE_DUTY_DIR)/$$run.log 2>&1 || { tail -3 $(GATE_DUTY_DIR)/$$run.log; status=1; }; \
	    python3 scripts/gate_duty.py --check $(GATE_DUTY_DIR)/$$run.trace $(GATE_DUTY_DIR)/$$run.log > $(GATE_DUTY_DIR)/$$run.txt || status=1; \
	    printf '%-14s %s\n' $$run "$$(tail -1 $(GATE_DUTY_DIR)/$$run.txt)"; \
	done < $(GATE_DUTY_DIR)/runs.txt; \
	exit $$status

# The bad trace opens the write gate of queue bank 0 one clock late, and
# the script must fail it on that gate alone. The bad module leaves the
# tile-port write out of the store enables, and its own count must fail the run.
GATE_DUTY_BAD_DIR := $(BUILD)/gate_duty_bad

gate-duty-bad: gate-duty
	rm -rf $(GATE_DUTY_BAD_DIR) && mkdir -p $(GATE_DUTY_BAD_DIR)
	python3 tests/cases/gate_duty_bad.py trace $(GATE_DUTY_DIR)/trace.txt $(GATE_DUTY_BAD_DIR)/late.txt queue_write_enable 0
	python3 scripts/gate_duty.py $(GATE_DUTY_BAD_DIR)/late.txt $(GATE_DUTY_DIR)/sim.log > $(GATE_DUTY_BAD_DIR)/late_duty.txt; \
	    test $$? -eq 1 || { tail -3 $(GATE_DUTY_BAD_DIR)/late_duty.txt; echo "gate-duty-bad: the late enable was not failed" >&2; exit 1; }
	@grep -q '^gate_duty: FAIL, [1-9][0-9]* accesses in the trace' $(GATE_DUTY_BAD_DIR)/late_duty.txt && \
	    ! grep '^violation at' $(GATE_DUTY_BAD_DIR)/late_duty.txt | grep -v ': queue write bank 0 accessed' || \
	    { tail -3 $(GATE_DUTY_BAD_DIR)/late_duty.txt; echo "gate-duty-bad: the failure did not name the late gate alone" >&2; exit 1; }
	python3 tests/cases/gate_duty_bad.py module tests/power/gate_duty.sv $(GATE_DUTY_BAD_DIR)/gate_duty.sv
	@sed 's|$(abspath tests/power/gate_duty.sv)|$(abspath $(GATE_DUTY_BAD_DIR)/gate_duty.sv)|' $(GATE_DUTY_DIR)/files.f > $(GATE_DUTY_BAD_DIR)/files.f
	read -r run seed plusargs < $(GATE_DUTY_DIR)/run.txt; \
	    $(call SIM_BENCH,$(GATE_DUTY_BAD_DIR)/files.f,$(BENCH_TOP),$$seed,$(BENCH_TIMESCALE),$$plusargs +gate_duty=$(GATE_DUTY_BAD_DIR)/trace.txt) \
	        > $(GATE_DUTY_BAD_DIR)/sim.log 2>&1 || { tail -5 $(GATE_DUTY_BAD_DIR)/sim.log; exit 1; }
	python3 scripts/gate_duty.py $(GATE_DUTY_BAD_DIR)/trace.txt $(GATE_DUTY_BAD_DIR)/sim.log > $(GATE_DUTY_BAD_DIR)/lost_duty.txt; \
	    test $$? -eq 1 || { tail -3 $(GATE_DUTY_BAD_DIR)/lost_duty.txt; echo "gate-duty-bad: the lost term was not failed" >&2; exit 1; }
	@grep -q '^gate_duty: VIOLATION at clock [0-9]* ([0-9.]* ns): store bank [0-3] accessed with its enable low, .* tile_write 1/' \
	    $(GATE_DUTY_BAD_DIR)/sim.log || { echo "gate-duty-bad: the bound module did not report a tile-port write under a closed store gate" >&2; exit 1; }
	@grep -q '^gate_duty: FAIL, [1-9][0-9]* accesses in the trace and [1-9][0-9]* in the bound module' $(GATE_DUTY_BAD_DIR)/lost_duty.txt || \
	    { tail -3 $(GATE_DUTY_BAD_DIR)/lost_duty.txt; echo "gate-duty-bad: the lost term failed for another reason" >&2; exit 1; }
	@tail -qn1 $(GATE_DUTY_BAD_DIR)/late_duty.txt $(GATE_DUTY_BAD_DIR)/lost_duty.txt
	@echo "gate-duty-bad: the late enable and the lost term both failed, as they must"

# Steps 3 to 7: patch, spare cells, incremental route, repair, fill and GDS
ECO_SHARED := $(LAYOUT_SHARED) eco/settings.tcl $(ECO_DIR)/settings.tcl $(KIT_UPDATE_FILES)
ECO_ENV     = DWU_ECO_BUILD=$(abspath $(BUILD)) DWU_KIT_UPDATE=$(abspath $(KIT_UPDATE)) \
              DWU_FROZEN_DB=$(abspath $(START))/finish/$(TOP).odb DWU_ECO_NETLIST=$(NETLIST)

define eco_stage
$(BUILD)/$(1)/inputs.sha256: $(2) $(ECO_SHARED) $(ECO_DIR)/$(1).tcl $(3) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$$(call stamp,$$(ECO_ENV) $$(call LAYOUT,$(ECO_DIR)/$(1).tcl,$(BUILD)/$(1)/$(1).log) $$(LAYOUT_VERSION))

$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha256
	$$(ECO_ENV) $$(call LAYOUT,$(ECO_DIR)/$(1).tcl,$(BUILD)/$(1)/$(1).log) || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	$$(call record,$(BUILD)/$(1)/$(TOP).def)

eco-$(1): $(BUILD)/$(1)/done
endef

$(eval $(call eco_stage,patch,$(START)/finish/done $(SYNTH_DIR)/done $(ECO_COMPARE_DIR)/done,scripts/eco_patch.py))
$(eval $(call eco_stage,spares,$(BUILD)/patch/done,$(ECO_DIR)/spares.txt))
$(eval $(call eco_stage,route,$(BUILD)/spares/done))
$(eval $(call eco_stage,repair,$(BUILD)/route/done))
$(eval $(call eco_stage,finish,$(BUILD)/repair/done,flow/gds.py))

$(ECO_DIR)/%.tcl:
	@echo "no ECO stage script $@" >&2
	@exit 1

# The metal-only trial joins two spare inverters into a ring net on a copy
# of the finished ECO, and its own sign-off configuration judges it from
# that database. The bad trial also exchanges two spare gates, and sign-off
# must fail it in frozen. Neither trial is part of the release.
METAL_CONFIG  ?= signoff/dwu_q256_eco_metal.toml
METAL_CHECKS  := frozen,equiv,routing,drc,lvs,slack
METAL_STAGE    = DWU_METAL_DB=$(abspath $(BUILD))/finish/$(TOP).odb DWU_METAL_OUT=$(abspath $(BUILD))/$(1) \
                 $(ECO_ENV) $(call LAYOUT,$(ECO_DIR)/metal.tcl,$(BUILD)/$(1)/metal.log) || \
                 { tail -20 $(BUILD)/$(1)/metal.log; exit 1; }
METAL_SIGNOFF  = $(SIGNOFF) run $(METAL_CONFIG) -D trial=$(1) --only $(METAL_CHECKS) -j $(SIGNOFF_J) --out $(BUILD)/signoff/$(1)

.PHONY: metal-trial metal-trial-bad

metal-trial: $(BUILD)/finish/done
	@mkdir -p $(BUILD)/metal_trial
	$(call METAL_STAGE,metal_trial)
	$(call METAL_SIGNOFF,metal_trial)

metal-trial-bad: $(BUILD)/finish/done
	@mkdir -p $(BUILD)/metal_bad
	DWU_METAL_CASE=tests/cases/metal_bad.tcl $(call METAL_STAGE,metal_bad)
	$(call METAL_SIGNOFF,metal_bad) > $(BUILD)/metal_bad/signoff.log 2>&1; \
	    test $$? -eq 1 || { cat $(BUILD)/metal_bad/signoff.log; echo "sign-off did not fail the trial with moved spares" >&2; exit 1; }
	grep -q "^FAIL  *frozen " $(BUILD)/metal_bad/signoff.log || \
	    { cat $(BUILD)/metal_bad/signoff.log; echo "sign-off failed the trial with moved spares, but not in frozen" >&2; exit 1; }
	@grep "^FAIL" $(BUILD)/metal_bad/signoff.log

finish: eco-finish

endif

# ---------------------------------------------------------------------- spare cells

# The spare-cell check reads a stage database of the functional ECO or the
# speed grade, the finished one unless SPARE_STAGE names another, and holds
# its clusters to the level's plan of the flow's settings. The ECO's stage
# folders are named by its environment. The check must fail on a copy
# without the corner cluster, on the cluster count and the distance, and
# on a copy damaged for each of its other items.
ifneq ($(filter dwu_q256_eco $(OWN_FLOW_LEVELS),$(LEVEL)),)
SPARE_STAGE      ?= finish
SPARE_DIR        := $(BUILD)/$(SPARE_STAGE)
SPARE_CHECK       = DWU_SPARE_STAGE=$(SPARE_STAGE) $(ECO_ENV) $(call LAYOUT,scripts/check_spares.tcl,$(1))
SPARE_BAD_ROWS   := clusters cells "greatest distance"
SPARE_DAMAGE_ROWS = "spare names" "cluster mix" "inputs tied" "tie nets" "outputs open" dont_touch "withdrawn masters" \
                    "SLVT flops" "flop clock pins" "flops in scan chains" placed

.PHONY: spare-check spare-check-bad

spare-check: $(SPARE_DIR)/done
	$(call SPARE_CHECK,$(SPARE_DIR)/spare_check.log) || { cat $(SPARE_DIR)/spare_check.txt; exit 1; }
	@cat $(SPARE_DIR)/spare_check.txt

spare-check-bad: $(SPARE_DIR)/done
	@mkdir -p $(CHECK_DIR)
	DWU_CHECK_CASE=tests/cases/spares_bad.tcl DWU_SPARE_REPORT=$(abspath $(CHECK_DIR))/spares_bad.txt \
	    $(call SPARE_CHECK,$(CHECK_DIR)/spares_bad.log); \
	    test $$? -eq 1 || { echo "the spare-cell check passed a database without one cluster" >&2; exit 1; }
	@for row in $(SPARE_BAD_ROWS); do \
	    grep -q "^$$row  *FAIL" $(CHECK_DIR)/spares_bad.txt || { echo "the spare-cell check missed the bad $$row" >&2; exit 1; }; \
	done
	DWU_CHECK_CASE=tests/cases/spares_damaged.tcl DWU_SPARE_REPORT=$(abspath $(CHECK_DIR))/spares_damaged.txt \
	    $(call SPARE_CHECK,$(CHECK_DIR)/spares_damaged.log); \
	    test $$? -eq 1 || { echo "the spare-cell check passed damaged spares" >&2; exit 1; }
	@for row in $(SPARE_DAMAGE_ROWS); do \
	    grep -q "^$$row  *FAIL" $(CHECK_DIR)/spares_damaged.txt || { echo "the spare-cell check missed the bad $$row" >&2; exit 1; }; \
	done
	@grep FAIL $(CHECK_DIR)/spares_bad.txt $(CHECK_DIR)/spares_damaged.txt
endif

# ---------------------------------------------------------------------- speed grade and low-power level

# dwu_q256_1g2 is built from a copy of the sources with the identifier
# patches of dwu_q256_eco and then its own RTL patches from grade/, and
# runs the layout flow of the derivative with its own constraints and
# settings. dwu_q256_lp is built alike, with its patches from lowpower/,
# and dwu_q256_compact takes those and then its own from compact/, which
# only rename the top. dwu_q256_3buf takes those of dwu_q256_lp and then
# its own from threebuf/: the third tile buffer, and its top's name.
ifneq ($(filter $(OWN_FLOW_LEVELS),$(LEVEL)),)
GRADE_DIR_dwu_q256_1g2     := grade/dwu_q256_1g2
GRADE_DIR_dwu_q256_lp      := lowpower/dwu_q256_lp
GRADE_DIR_dwu_q256_compact := compact/dwu_q256_compact
GRADE_BASE_dwu_q256_compact := dwu_q256_lp
GRADE_DIR_dwu_q256_3buf    := threebuf/dwu_q256_3buf
GRADE_BASE_dwu_q256_3buf   := dwu_q256_lp
GRADE_DIR     := $(GRADE_DIR_$(LEVEL))
GRADE_SRC     := $(BUILD)/src
GRADE_PATCHES := $(strip $(sort $(wildcard eco/dwu_q256_eco/*.patch)) \
                   $(if $(GRADE_BASE_$(LEVEL)),$(sort $(wildcard $(GRADE_DIR_$(GRADE_BASE_$(LEVEL)))/*.patch))) \
                   $(sort $(wildcard $(GRADE_DIR)/*.patch)))
BENCH_FILES   := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,bench files))

$(eval $(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES),$(GRADE_DIR)))

.PHONY: grade-source pin-check pin-check-bad ir-groups ir-groups-bad
grade-source: $(GRADE_SRC)/done

# The static drop of the level's sign-off run, by group of instances and
# rail, must stay within the plan's aim of 2.3% for the grade, and within
# the limit of 2.5% for the low-power, compact and three-buffer levels.
# The bad case holds the same run to 1% and must fail at the queue macros.
IR_DIR := $(BUILD)/signoff/$(LEVEL)/ir
IR_AIM := $(if $(filter dwu_q256_lp dwu_q256_compact dwu_q256_3buf,$(LEVEL)),2.5,2.3)

# The compact level adds the cells of the tag-array region as a group,
# found from the macros of its finished DEF. Its queue-band grid keeps
# every group under 1%, so its bad case holds the run to 0.4%, which the
# queue macros and that group must fail. The three-buffer level has the
# same groups, with each of its three store columns as a group of its own,
# and its tag array drops only 0.36%, so its bad case holds the run to 0.3%.
IR_REGION    := $(strip $(if $(filter dwu_q256_compact,$(LEVEL)),--def $(BUILD)/finish/$(TOP).def) \
                  $(if $(filter dwu_q256_3buf,$(LEVEL)),--def $(BUILD)/finish/$(TOP).def --store-columns 3))
IR_BAD_LIMIT := $(if $(filter dwu_q256_compact,$(LEVEL)),0.4,$(if $(filter dwu_q256_3buf,$(LEVEL)),0.3,1.0))
IR_BAD_GROUPS = 'queue macros' $(if $(IR_REGION),'tag array cells') \
                $(if $(filter dwu_q256_3buf,$(LEVEL)),'store column 1' 'store column 2' 'store column 3')

ir-groups:
	python3 scripts/ir_groups.py $(IR_DIR) $(IR_AIM) $(IR_REGION)

ir-groups-bad:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/ir_groups.py $(IR_DIR) $(IR_BAD_LIMIT) $(IR_REGION) > $(CHECK_DIR)/ir_groups_bad.log; \
	    test $$? -eq 1 || { cat $(CHECK_DIR)/ir_groups_bad.log; echo "the IR check passed a $(IR_BAD_LIMIT)% limit" >&2; exit 1; }
	@for group in $(IR_BAD_GROUPS); do \
	    grep -q "^$$group .* FAIL$$" $(CHECK_DIR)/ir_groups_bad.log || \
	        { cat $(CHECK_DIR)/ir_groups_bad.log; echo "the IR check did not fail the $$group" >&2; exit 1; }; \
	done
	@grep FAIL $(CHECK_DIR)/ir_groups_bad.log

# The grade's signal pins and outline must equal those of dwu_q256, on the
# finished databases unless PIN_STAGE names another stage of both. The
# compact and three-buffer levels' pins must keep their direction, edge,
# order, layer and shape. The bad case exchanges two pins of the north and
# west edges.
PIN_REFERENCE := build/dwu_q256
PIN_STAGE     ?= finish
PIN_DEF       := $(PIN_REFERENCE)/$(PIN_STAGE)/dwu_q256.def
PIN_HELD      := $(if $(filter $(OWN_TOP_LEVELS),$(LEVEL)),--order)

$(PIN_REFERENCE)/$(PIN_STAGE)/done: FORCE
	$(MAKE) --no-print-directory $@ LEVEL=dwu_q256

pin-check: $(PIN_REFERENCE)/$(PIN_STAGE)/done $(BUILD)/$(PIN_STAGE)/done
	python3 scripts/check_pins.py $(PIN_HELD) $(PIN_DEF) $(BUILD)/$(PIN_STAGE)/$(TOP).def

pin-check-bad: $(PIN_REFERENCE)/$(PIN_STAGE)/done $(BUILD)/$(PIN_STAGE)/done
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/pins_bad.py $(BUILD)/$(PIN_STAGE)/$(TOP).def $(CHECK_DIR)/pins_bad.def 'cr_entry[0]' qi_valid
	python3 scripts/check_pins.py $(PIN_HELD) $(PIN_DEF) $(CHECK_DIR)/pins_bad.def > $(CHECK_DIR)/pins_bad.log; \
	    test $$? -eq 1 || { cat $(CHECK_DIR)/pins_bad.log; echo "the pin check passed two exchanged pins" >&2; exit 1; }
	grep -q 'FAIL pin cr_entry\[0\] at' $(CHECK_DIR)/pins_bad.log && grep -q 'FAIL pin qi_valid at' $(CHECK_DIR)/pins_bad.log || \
	    { cat $(CHECK_DIR)/pins_bad.log; echo "the pin check did not name both exchanged pins" >&2; exit 1; }
	@grep FAIL $(CHECK_DIR)/pins_bad.log

# ---- lockstep with dwu_q256_eco

# The grade's RTL must give every port of dwu_q256 the value that the RTL
# of dwu_q256_eco gives it, in every clock. Each bench run of the design
# description, and the random and pk_stall runs at four more seeds, runs
# once on each copy with port_trace bound into the top, and the two traces
# are compared line by line. Both sides take the bench of the grade's
# copy, so that only the RTL differs between them.
.PHONY: grade-lockstep grade-lockstep-bad

LOCKSTEP_DIR       := $(BUILD)/lockstep
LOCKSTEP_BAD_DIR   := $(BUILD)/lockstep_bad
LOCKSTEP_REFERENCE := build/dwu_q256_eco/src
LOCKSTEP_RTL       := $(shell python3 scripts/design_field.py designs/dwu_q256_eco.json files)
LOCKSTEP_TOP       := $(call design_field,bench top)
LOCKSTEP_TIMESCALE := $(call design_field,bench timescale)
LOCKSTEP_SEEDS     := $(foreach seed,2 3 4 5,random:$(seed) pk_stall:$(seed))
LOCKSTEP_BENCH      = $(wildcard rtl/macro/*.v) $(BENCH_FILES) tests/lockstep/port_trace.sv

# The grade's scan yields the queue read to the head's successor while the
# head awaits its result (Specification, Section 18.4.7), which
# dwu_q256_eco does only when the result releases the head. The grade's
# reference is therefore the RTL of dwu_q256_eco with that read rule
# alone, in a copy of its own.
ifeq ($(LEVEL),dwu_q256_1g2)
LOCKSTEP_REFERENCE := $(BUILD)/lockstep_reference
LOCKSTEP_RTL       := $(patsubst build/dwu_q256_eco/src/%,$(LOCKSTEP_REFERENCE)/%,$(LOCKSTEP_RTL))
$(eval $(call patched_copy,$(LOCKSTEP_REFERENCE),$(sort $(wildcard eco/dwu_q256_eco/*.patch)) $(GRADE_DIR)/reference/read_rule.patch,$(GRADE_DIR)/reference))
else
$(LOCKSTEP_REFERENCE)/done: FORCE
	$(MAKE) --no-print-directory $@ LEVEL=dwu_q256_eco
endif

# $(1) folder, $(2) RTL files of the compared side, $(3) runs added at other
# seeds, $(4) name of the compared side, grade where it is empty
define lockstep_runs
	rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(call SIM_DEFINES,$(SIM_LEVEL)) $(abspath $(LOCKSTEP_RTL) $(LOCKSTEP_BENCH)) > $(1)/reference.f
	@printf '%s\n' $(call SIM_DEFINES,$(SIM_LEVEL)) $(abspath $(2) $(LOCKSTEP_BENCH)) > $(1)/$(or $(4),grade).f
	python3 tests/lockstep/bench_runs.py $(DESIGN_JSON) $(3) > $(1)/runs.txt
	@while read -r run seed plusargs; do \
	    mkdir -p $(1)/$$run; \
	    for side in reference $(or $(4),grade); do \
	        $(call SIM_BENCH,$(1)/$$side.f,$(LOCKSTEP_TOP),$$seed,$(LOCKSTEP_TIMESCALE),$$plusargs +port_trace=$(1)/$$run/$$side.trace) \
	            > $(1)/$$run/$$side.log 2>&1; \
	        echo "exit $$?" >> $(1)/$$run/$$side.log; \
	    done; \
	    python3 tests/lockstep/compare_traces.py $$run $(1)/$$run$(if $(4), $(4)) > $(1)/$$run/compare.txt; \
	    echo "exit $$?" >> $(1)/$$run/compare.txt; \
	    head -1 $(1)/$$run/compare.txt; \
	done < $(1)/runs.txt
endef

grade-lockstep: $(GRADE_SRC)/done $(LOCKSTEP_REFERENCE)/done
	$(call lockstep_runs,$(LOCKSTEP_DIR),$(SYNTH_FILES),$(LOCKSTEP_SEEDS))
	@runs=$$(wc -l < $(LOCKSTEP_DIR)/runs.txt); \
	    passed=$$(cat $(LOCKSTEP_DIR)/*/compare.txt | grep -c '^exit 0$$'); \
	    test "$$passed" -eq "$$runs" || { echo "grade-lockstep: FAIL, $$passed of $$runs runs equal at every port" >&2; exit 1; }; \
	    echo "grade-lockstep: PASS, $$runs of $$runs runs equal at every port in every clock"

# The bad copy raises cr_ready one clock late after the result skid
# register empties, which the locked bench tolerates. Every listed run must
# be judged, each that fails must fail first on cr_ready, and at least one
# of those must pass the bench.
grade-lockstep-bad: $(GRADE_SRC)/done $(LOCKSTEP_REFERENCE)/done
	@mkdir -p $(LOCKSTEP_BAD_DIR)
	python3 tests/cases/lockstep_bad.py $(filter %rtl/dwu_commit.sv,$(SYNTH_FILES)) $(LOCKSTEP_BAD_DIR)/dwu_commit.sv
	$(call lockstep_runs,$(LOCKSTEP_BAD_DIR)/runs,$(patsubst %rtl/dwu_commit.sv,$(LOCKSTEP_BAD_DIR)/dwu_commit.sv,$(SYNTH_FILES)))
	@test $$(cat $(LOCKSTEP_BAD_DIR)/runs/*/compare.txt | grep -c -E '^lockstep [^ ]+: (PASS,|FAIL at clock |FAIL, [0-9]+ clocks equal)') \
	    -eq $$(wc -l < $(LOCKSTEP_BAD_DIR)/runs/runs.txt) || \
	    { echo "grade-lockstep-bad: a run of the bad copy was not judged" >&2; exit 1; }
	@! grep -h ': FAIL at clock' $(LOCKSTEP_BAD_DIR)/runs/*/compare.txt | grep -v ': output cr_ready is ' || \
	    { echo "grade-lockstep-bad: the check failed the bad copy first on another port than cr_ready" >&2; exit 1; }
	@grep -h ': FAIL at clock [0-9]*: output cr_ready is .*PASS on the grade$$' $(LOCKSTEP_BAD_DIR)/runs/*/compare.txt || \
	    { echo "grade-lockstep-bad: the check did not fail the bad copy on cr_ready in a run that the bench passes" >&2; exit 1; }
	@echo "grade-lockstep-bad: the check failed the bad copy on cr_ready, as it must"

ifneq ($(filter dwu_q256_lp dwu_q256_compact dwu_q256_3buf,$(LEVEL)),)

# ---- gate access

# The bench's agents draw their gaps, round trips and stalls from the
# simulator seed in six of its runs, which the checks below repeat at four
# more seeds. The other runs, the workload and overdraw runs among them,
# draw nothing and see the same inputs at every seed.
LP_SEED_TESTS := random pk_stall result_errors tiles core_reset ring
LP_SEED_RUNS  := $(foreach seed,2 3 4 5,$(addsuffix :$(seed),$(LP_SEED_TESTS)))

# No macro access of a gated level may meet a closed gate. gate_access.sv is
# bound into the top and, at every clk edge, requires an edge at the clk pin
# of each store macro whose ce_in is set, and at the wclk or rclk pin of each
# queue macro whose wen_in or ren_in is set. It runs in each bench run of
# the design description and each repeat, which must also pass the bench.
# The workload run must show queue writes, queue reads and accesses of
# every store macro, of which the three-buffer level has 12 and the others 8.
.PHONY: gate-access gate-access-bad lockstep lockstep-bad

GATE_ACCESS_DIR     := $(BUILD)/gate_access
GATE_ACCESS_BAD_DIR := $(BUILD)/gate_access_bad
GATE_ACCESS_BENCH    = $(wildcard rtl/macro/*.v) $(BENCH_FILES) tests/gates/gate_access.sv
GATE_ACCESS_MACROS  := $(if $(filter dwu_q256_3buf,$(LEVEL)),12,8)
GATE_ACCESS_TABLE   := python3 tests/gates/access_table.py --store-macros $(GATE_ACCESS_MACROS)

# $(1) folder, $(2) RTL files, $(3) runs added at other seeds
define gate_access_runs
	rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(call SIM_DEFINES,$(SIM_LEVEL)) $(abspath $(2) $(GATE_ACCESS_BENCH)) > $(1)/files.f
	python3 tests/lockstep/bench_runs.py $(DESIGN_JSON) $(3) > $(1)/runs.txt
	@while read -r run seed plusargs; do \
	    mkdir -p $(1)/$$run; \
	    $(call SIM_BENCH,$(1)/files.f,$(LOCKSTEP_TOP),$$seed,$(LOCKSTEP_TIMESCALE),$$plusargs) > $(1)/$$run/sim.log 2>&1; \
	    echo "exit $$?" >> $(1)/$$run/sim.log; \
	done < $(1)/runs.txt
endef

gate-access: $(GRADE_SRC)/done
	$(call gate_access_runs,$(GATE_ACCESS_DIR),$(SYNTH_FILES),$(LP_SEED_RUNS))
	@$(GATE_ACCESS_TABLE) $(GATE_ACCESS_DIR)/runs.txt $(GATE_ACCESS_DIR) > $(GATE_ACCESS_DIR)/table.txt; \
	    status=$$?; cat $(GATE_ACCESS_DIR)/table.txt; exit $$status

# The bad copy passes the enable of one store bank gate through a flop, so
# the gate opens a clock late: gate 1 at the two-buffer levels, and gate 5,
# of the third buffer, at dwu_q256_3buf. The check must fail it in some run,
# and only at the two macros behind that gate. Two blind checks must fail
# as well. The workload log of the bad copy, with its misses taken out and
# no queue read or store access counted, must fail the table on both, and
# the same log must fail a table that expects four store macros more.
GATE_ACCESS_LATE_BANK := $(if $(filter dwu_q256_3buf,$(LEVEL)),5,1)
GATE_ACCESS_LATE      := $(if $(filter dwu_q256_3buf,$(LEVEL)),u_store.g_bank_gate[5].u_gate u_store.g_macro[10] u_store.g_macro[11], \
                           u_store.g_bank_gate[1].u_gate u_store.g_macro[2] u_store.g_macro[3])
GATE_ACCESS_IDLE      := $(shell seq 0 $$(($(GATE_ACCESS_MACROS) - 1)))
GATE_ACCESS_MORE      := $(shell echo $$(($(GATE_ACCESS_MACROS) + 4)))

gate-access-bad: $(GRADE_SRC)/done
	@mkdir -p $(GATE_ACCESS_BAD_DIR)
	python3 tests/cases/gate_access_bad.py $(filter %rtl/dwu_store.sv,$(SYNTH_FILES)) $(GATE_ACCESS_BAD_DIR)/dwu_store.sv $(GATE_ACCESS_LATE_BANK)
	$(call gate_access_runs,$(GATE_ACCESS_BAD_DIR)/runs,$(patsubst %rtl/dwu_store.sv,$(GATE_ACCESS_BAD_DIR)/dwu_store.sv,$(SYNTH_FILES)))
	@$(GATE_ACCESS_TABLE) $(GATE_ACCESS_BAD_DIR)/runs/runs.txt $(GATE_ACCESS_BAD_DIR)/runs $(GATE_ACCESS_LATE) \
	    > $(GATE_ACCESS_BAD_DIR)/table.txt; \
	    status=$$?; cat $(GATE_ACCESS_BAD_DIR)/table.txt; \
	    test $$status -eq 0 || { echo "gate-access-bad: the check did not fail the late gate alone" >&2; exit 1; }
	@rm -rf $(GATE_ACCESS_BAD_DIR)/blind && mkdir -p $(GATE_ACCESS_BAD_DIR)/blind/workload
	@grep '^workload ' $(GATE_ACCESS_BAD_DIR)/runs/runs.txt > $(GATE_ACCESS_BAD_DIR)/blind/runs.txt
	@sed -e '/^gate_access: ERROR/d' -e 's/^BENCH FAIL$$/BENCH PASS/' -e 's/^exit [0-9]*$$/exit 0/' \
	    -e 's/^gate_access: store accesses by macro .*$$/gate_access: store accesses by macro $(patsubst %,0,$(GATE_ACCESS_IDLE))/' \
	    -e 's/gate_access: FAIL, \(store macros [0-9]*\), store accesses [0-9]*, \(.*\), queue reads [0-9]*, misses [0-9]*$$/gate_access: PASS, \1, store accesses 0, \2, queue reads 0, misses 0/' \
	    $(GATE_ACCESS_BAD_DIR)/runs/workload/sim.log > $(GATE_ACCESS_BAD_DIR)/blind/workload/sim.log
	@$(GATE_ACCESS_TABLE) $(GATE_ACCESS_BAD_DIR)/blind/runs.txt $(GATE_ACCESS_BAD_DIR)/blind > $(GATE_ACCESS_BAD_DIR)/blind/table.txt; \
	    test $$? -eq 1 && grep -q '^gate-access: FAIL, workload: the check saw no queue reads$$' $(GATE_ACCESS_BAD_DIR)/blind/table.txt || \
	    { cat $(GATE_ACCESS_BAD_DIR)/blind/table.txt; echo "gate-access-bad: the table passed a workload run without queue reads" >&2; exit 1; }
	@grep -qx 'gate-access: FAIL, workload: the check saw no access of store macros $(GATE_ACCESS_IDLE)' $(GATE_ACCESS_BAD_DIR)/blind/table.txt || \
	    { cat $(GATE_ACCESS_BAD_DIR)/blind/table.txt; echo "gate-access-bad: the table passed a workload run without store accesses" >&2; exit 1; }
	@python3 tests/gates/access_table.py --store-macros $(GATE_ACCESS_MORE) $(GATE_ACCESS_BAD_DIR)/blind/runs.txt $(GATE_ACCESS_BAD_DIR)/blind \
	    > $(GATE_ACCESS_BAD_DIR)/blind/count.txt; \
	    test $$? -eq 1 && grep -qx 'gate-access: FAIL, workload: the check watched $(GATE_ACCESS_MACROS) store macros, not $(GATE_ACCESS_MORE)' \
	        $(GATE_ACCESS_BAD_DIR)/blind/count.txt || \
	    { cat $(GATE_ACCESS_BAD_DIR)/blind/count.txt; echo "gate-access-bad: the table passed a run that watched too few store macros" >&2; exit 1; }
	@grep -h '^gate-access: FAIL' $(GATE_ACCESS_BAD_DIR)/blind/table.txt $(GATE_ACCESS_BAD_DIR)/blind/count.txt
	@echo "gate-access-bad: the check failed the late gate and the blind runs, as it must"

# The sign-off draw of dwu_q256_3buf left ce_in of store macro 10 stuck at 1
# alive: the macro then also reads in clocks that need no access, which
# changes no port. Its gate (bank 5) is closed in most of those clocks, so
# the check must fail that copy over the twelve runs, and every miss must be
# at macro 10 behind gate 5.
GATE_ACCESS_CE_BAD_DIR := $(BUILD)/gate_access_ce_bad
.PHONY: gate-access-ce-bad

gate-access-ce-bad: $(GRADE_SRC)/done
	@mkdir -p $(GATE_ACCESS_CE_BAD_DIR)
	python3 tests/cases/gate_access_bad.py --ce-stuck 10 $(filter %rtl/dwu_store.sv,$(SYNTH_FILES)) $(GATE_ACCESS_CE_BAD_DIR)/dwu_store.sv
	$(call gate_access_runs,$(GATE_ACCESS_CE_BAD_DIR)/runs,$(patsubst %rtl/dwu_store.sv,$(GATE_ACCESS_CE_BAD_DIR)/dwu_store.sv,$(SYNTH_FILES)))
	@$(GATE_ACCESS_TABLE) $(GATE_ACCESS_CE_BAD_DIR)/runs/runs.txt $(GATE_ACCESS_CE_BAD_DIR)/runs \
	    u_store.g_bank_gate[5].u_gate u_store.g_macro[10] > $(GATE_ACCESS_CE_BAD_DIR)/table.txt; \
	    status=$$?; cat $(GATE_ACCESS_CE_BAD_DIR)/table.txt; \
	    test $$status -eq 0 || { echo "gate-access-ce-bad: the check did not fail the stuck enable of macro 10 alone" >&2; exit 1; }
	@echo "gate-access-ce-bad: the check failed the stuck enable of macro 10, as it must"

endif

# ---- lockstep with dwu_q256_eco

# The compact level's RTL differs from the low-power level's only in the
# name of its top, so the lockstep runs at dwu_q256_lp alone.
ifeq ($(LEVEL),dwu_q256_lp)

# The low-power RTL must give every port the value that the RTL of
# dwu_q256_eco gives it, in every clock, as the grade must, over the bench
# runs and their repeats at other seeds. Each repeat must see inputs other
# than those of its run at seed 1.
LP_LOCKSTEP_SIDE := dwu_q256_lp

lockstep: $(GRADE_SRC)/done $(LOCKSTEP_REFERENCE)/done
	$(call lockstep_runs,$(LOCKSTEP_DIR),$(SYNTH_FILES),$(LP_SEED_RUNS),$(LP_LOCKSTEP_SIDE))
	@python3 tests/lockstep/lockstep_table.py $(LOCKSTEP_DIR)/runs.txt $(LOCKSTEP_DIR) > $(LOCKSTEP_DIR)/table.txt; \
	    status=$$?; cat $(LOCKSTEP_DIR)/table.txt; exit $$status

# The bad copy raises cr_ready a clock late, as in the grade's bad case. It
# runs the listed runs and the random run once more at seed 1, whose inputs
# the table must find equal to those of the random run.
lockstep-bad: $(GRADE_SRC)/done $(LOCKSTEP_REFERENCE)/done
	@mkdir -p $(LOCKSTEP_BAD_DIR)
	python3 tests/cases/lockstep_bad.py $(filter %rtl/dwu_commit.sv,$(SYNTH_FILES)) $(LOCKSTEP_BAD_DIR)/dwu_commit.sv
	$(call lockstep_runs,$(LOCKSTEP_BAD_DIR)/runs,$(patsubst %rtl/dwu_commit.sv,$(LOCKSTEP_BAD_DIR)/dwu_commit.sv,$(SYNTH_FILES)),random:1,$(LP_LOCKSTEP_SIDE))
	@python3 tests/lockstep/lockstep_table.py $(LOCKSTEP_BAD_DIR)/runs/runs.txt $(LOCKSTEP_BAD_DIR)/runs > $(LOCKSTEP_BAD_DIR)/table.txt; \
	    status=$$?; cat $(LOCKSTEP_BAD_DIR)/table.txt; \
	    test $$status -eq 1 || { echo "lockstep-bad: the table did not fail the bad copy" >&2; exit 1; }
	@test $$(cat $(LOCKSTEP_BAD_DIR)/runs/*/compare.txt | grep -c -E '^lockstep [^ ]+: (PASS,|FAIL at clock |FAIL, [0-9]+ clocks equal)') \
	    -eq $$(wc -l < $(LOCKSTEP_BAD_DIR)/runs/runs.txt) || \
	    { echo "lockstep-bad: a run of the bad copy was not judged" >&2; exit 1; }
	@! grep -h ': FAIL at clock' $(LOCKSTEP_BAD_DIR)/runs/*/compare.txt | grep -v ': output cr_ready is ' || \
	    { echo "lockstep-bad: the check failed the bad copy first on another port than cr_ready" >&2; exit 1; }
	@grep -h ': FAIL at clock [0-9]*: output cr_ready is .*PASS on $(LP_LOCKSTEP_SIDE)$$' $(LOCKSTEP_BAD_DIR)/runs/*/compare.txt || \
	    { echo "lockstep-bad: the check did not fail the bad copy on cr_ready in a run that the bench passes" >&2; exit 1; }
	@grep -q '^lockstep: FAIL, random-1: the inputs equal those of random at seed 1 in all [0-9]* clocks$$' $(LOCKSTEP_BAD_DIR)/table.txt || \
	    { echo "lockstep-bad: the table did not find the inputs of random-1 equal to those of random" >&2; exit 1; }
	@echo "lockstep-bad: the check failed the bad copy on cr_ready and the repeated seed, as it must"
endif

# ---- lockstep with dwu_q256_lp

# In the two-buffer order the three-buffer level must give every port the
# value that dwu_q256_lp gives it, except where the tile port's stalls
# differ and at the identifier. Both sides take the bench copy of
# dwu_q256_lp with the locked case set and its twelve runs, which keep that
# order, each on its own top. The runs whose ports must match are held to
# every clock. The others must first differ at a port that the list of
# allowed differences gives for that run, and the table prints the clock.
ifeq ($(LEVEL),dwu_q256_3buf)

BUFFER_REFERENCE      := build/dwu_q256_lp/src
BUFFER_REFERENCE_JSON := designs/dwu_q256_lp.json
BUFFER_REFERENCE_RTL  := $(shell python3 scripts/design_field.py $(BUFFER_REFERENCE_JSON) files)
BUFFER_BENCH          := $(wildcard rtl/macro/*.v) $(shell python3 scripts/design_field.py $(BUFFER_REFERENCE_JSON) bench files) \
                         tests/lockstep/port_trace.sv
BUFFER_DEFINES        := $(shell python3 scripts/design_field.py $(BUFFER_REFERENCE_JSON) bench defines)
BUFFER_LEVEL_DEFINES  := $(filter-out DWU_TOP=%,$(BUFFER_DEFINES)) DWU_TOP=$(TOP)
BUFFER_ALLOWED        := tests/lockstep/dwu_q256_3buf_differences.txt
BUFFER_TABLE          := python3 tests/lockstep/lockstep_table.py --allowed $(BUFFER_ALLOWED)

# ID of the level and of dwu_q256_lp. A clock in which the ring's read data
# alone differs by exactly these values counts as equal, and so does a
# bench failure made only of ID reads, since the bench expects lp's value.
BUFFER_IDENTIFIER     := --identifier 44570111 44570110
BUFFER_ID_SWAPPED     := --identifier 44570110 44570111

$(BUFFER_REFERENCE)/done: FORCE
	$(MAKE) --no-print-directory $@ LEVEL=dwu_q256_lp

# $(1) folder, $(2) RTL files of the level's side, $(3) runs added at other seeds
define buffer_lockstep_runs
	rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(call SIM_DEFINES,$(BUFFER_DEFINES)) $(abspath $(BUFFER_REFERENCE_RTL) $(BUFFER_BENCH)) > $(1)/reference.f
	@printf '%s\n' $(call SIM_DEFINES,$(BUFFER_LEVEL_DEFINES)) $(abspath $(2) $(BUFFER_BENCH)) > $(1)/$(LEVEL).f
	python3 tests/lockstep/bench_runs.py $(BUFFER_REFERENCE_JSON) $(3) > $(1)/runs.txt
	@while read -r run seed plusargs; do \
	    mkdir -p $(1)/$$run; \
	    for side in reference $(LEVEL); do \
	        $(call SIM_BENCH,$(1)/$$side.f,$(LOCKSTEP_TOP),$$seed,$(LOCKSTEP_TIMESCALE),$$plusargs +port_trace=$(1)/$$run/$$side.trace) \
	            > $(1)/$$run/$$side.log 2>&1; \
	        echo "exit $$?" >> $(1)/$$run/$$side.log; \
	    done; \
	    python3 tests/lockstep/compare_traces.py $(BUFFER_IDENTIFIER) $$run $(1)/$$run $(LEVEL) > $(1)/$$run/compare.txt; \
	    echo "exit $$?" >> $(1)/$$run/compare.txt; \
	    head -1 $(1)/$$run/compare.txt; \
	done < $(1)/runs.txt
endef

lockstep: $(GRADE_SRC)/done $(BUFFER_REFERENCE)/done
	$(call buffer_lockstep_runs,$(LOCKSTEP_DIR),$(SYNTH_FILES),$(LP_SEED_RUNS))
	@$(BUFFER_TABLE) $(LOCKSTEP_DIR)/runs.txt $(LOCKSTEP_DIR) > $(LOCKSTEP_DIR)/table.txt; \
	    status=$$?; cat $(LOCKSTEP_DIR)/table.txt; exit $$status

# The bad copy raises cr_ready a clock late, as at dwu_q256_lp. The table
# must fail it, every run must be judged, and every run that it fails must
# differ first at cr_ready, one of them in a run that the bench passes.
# A run of the allowed list fails as well where cr_ready differs first.
# The ring run of the bad copy, compared with the two ID values swapped,
# must fail at the first read of ID.
lockstep-bad: $(GRADE_SRC)/done $(BUFFER_REFERENCE)/done
	@mkdir -p $(LOCKSTEP_BAD_DIR)
	python3 tests/cases/lockstep_bad.py $(filter %rtl/dwu_commit.sv,$(SYNTH_FILES)) $(LOCKSTEP_BAD_DIR)/dwu_commit.sv
	$(call buffer_lockstep_runs,$(LOCKSTEP_BAD_DIR)/runs,$(patsubst %rtl/dwu_commit.sv,$(LOCKSTEP_BAD_DIR)/dwu_commit.sv,$(SYNTH_FILES)),$(LP_SEED_RUNS))
	@$(BUFFER_TABLE) $(LOCKSTEP_BAD_DIR)/runs/runs.txt $(LOCKSTEP_BAD_DIR)/runs > $(LOCKSTEP_BAD_DIR)/table.txt; \
	    status=$$?; cat $(LOCKSTEP_BAD_DIR)/table.txt; \
	    test $$status -eq 1 || { echo "lockstep-bad: the table did not fail the bad copy" >&2; exit 1; }
	@test $$(cat $(LOCKSTEP_BAD_DIR)/runs/*/compare.txt | grep -c -E '^lockstep [^ ]+: (PASS,|FAIL at clock |FAIL, [0-9]+ clocks equal)') \
	    -eq $$(wc -l < $(LOCKSTEP_BAD_DIR)/runs/runs.txt) || \
	    { echo "lockstep-bad: a run of the bad copy was not judged" >&2; exit 1; }
	@! grep '^lockstep: FAIL, ' $(LOCKSTEP_BAD_DIR)/table.txt | grep -v ': output cr_ready is ' || \
	    { echo "lockstep-bad: the table failed the bad copy first on another port than cr_ready" >&2; exit 1; }
	@grep -h ': FAIL at clock [0-9]*: output cr_ready is .*PASS on $(LEVEL)$$' $(LOCKSTEP_BAD_DIR)/runs/*/compare.txt || \
	    { echo "lockstep-bad: the check did not fail the bad copy on cr_ready in a run that the bench passes" >&2; exit 1; }
	@python3 tests/lockstep/compare_traces.py $(BUFFER_ID_SWAPPED) ring $(LOCKSTEP_BAD_DIR)/runs/ring $(LEVEL) \
	    > $(LOCKSTEP_BAD_DIR)/ring_swapped.txt; \
	    test $$? -eq 1 && grep -q '^lockstep ring: FAIL at clock [0-9]*: output rg_out_data is 44570111 on $(LEVEL), 44570110 on' \
	        $(LOCKSTEP_BAD_DIR)/ring_swapped.txt || \
	    { cat $(LOCKSTEP_BAD_DIR)/ring_swapped.txt; echo "lockstep-bad: the comparison took ID reads of other values as equal" >&2; exit 1; }
	@cat $(LOCKSTEP_BAD_DIR)/ring_swapped.txt
	@echo "lockstep-bad: the check failed the bad copy on cr_ready and the ring run on swapped ID values, as it must"

endif
endif

# ---------------------------------------------------------------------- gate duty at the gated levels

# Levels whose macro clocks are gated
GATED_LEVELS := dwu_q256_lp dwu_q256_compact dwu_q256_3buf

ifneq ($(filter $(GATED_LEVELS),$(LEVEL)),)

# The workload run of the design description runs on the level's RTL with
# enable_duty.sv bound into the top, which counts the clocks in which each
# macro clock gate latches a set enable: eight gates at the two-buffer
# levels and ten at dwu_q256_3buf. duty_table.py holds every share to the
# level's duty table of the specification and the run to its clock count,
# and names each gate out of its band. The compact level takes the table
# of dwu_q256_lp, whose logic it shares.
.PHONY: gate-duty-check gate-duty-check-bad

DUTY_DIR       := $(BUILD)/gate_duty_check
DUTY_BAD_DIR   := $(BUILD)/gate_duty_check_bad
DUTY_TOP       := $(call design_field,bench top)
DUTY_TIMESCALE := $(call design_field,bench timescale)
DUTY_BENCH     := $(wildcard rtl/macro/*.v) $(call design_field,bench files) tests/gates/enable_duty.sv
DUTY_LEVEL     := $(if $(filter dwu_q256_3buf,$(LEVEL)),dwu_q256_3buf,dwu_q256_lp)
DUTY_TABLE     := python3 tests/gates/duty_table.py --level $(DUTY_LEVEL)

# $(1) folder, $(2) RTL files
define duty_run
	@mkdir -p $(1)
	@printf '%s\n' $(call SIM_DEFINES,$(SIM_LEVEL)) $(abspath $(2) $(DUTY_BENCH)) > $(1)/files.f
	python3 tests/lockstep/bench_runs.py $(DESIGN_JSON) | grep '^workload ' > $(1)/run.txt
	read -r run seed plusargs < $(1)/run.txt; \
	    $(call SIM_BENCH,$(1)/files.f,$(DUTY_TOP),$$seed,$(DUTY_TIMESCALE),$$plusargs) > $(1)/sim.log 2>&1; \
	    echo "exit $$?" >> $(1)/sim.log
endef

gate-duty-check: $(BUILD)/src/done
	rm -rf $(DUTY_DIR)
	$(call duty_run,$(DUTY_DIR),$(SYNTH_FILES))
	@$(DUTY_TABLE) $(DUTY_DIR)/sim.log > $(DUTY_DIR)/table.txt; \
	    status=$$?; cat $(DUTY_DIR)/table.txt; exit $$status

# The two survivors of the sign-off command's mutant draw at dwu_q256_lp
# only open a gate in clocks without an access, so no port changes. Each is
# applied to a copy of its RTL file, in the form that the level's file
# holds, and the check must fail that copy with exactly one line, naming
# the gate that the mutant holds open.
DUTY_FILE_tile_write := dwu_store.sv
DUTY_FILE_write_open := dwu_defer_queue.sv
DUTY_BAND_tile_write := $(if $(filter dwu_q256_3buf,$(LEVEL)),29.0 to 31.0,39.0 to 41.0)
DUTY_FAIL_tile_write := gate-duty-check: FAIL, store bank 1 (u_store.g_bank_gate[1].u_gate) enabled in 100.00% of 7706 clocks, outside $(DUTY_BAND_tile_write)%
DUTY_FAIL_write_open := gate-duty-check: FAIL, queue write bank 0 (u_defer_queue.g_port_gate[0].u_write_gate) enabled in 100.00% of 7706 clocks, outside 27.7 to 29.7%

# $(1) mutant
define duty_bad_case
	@mkdir -p $(DUTY_BAD_DIR)/$(1)
	python3 tests/cases/duty_bad.py $(1) $(filter %rtl/$(DUTY_FILE_$(1)),$(SYNTH_FILES)) $(DUTY_BAD_DIR)/$(1)/$(DUTY_FILE_$(1))
	$(call duty_run,$(DUTY_BAD_DIR)/$(1),$(patsubst %rtl/$(DUTY_FILE_$(1)),$(DUTY_BAD_DIR)/$(1)/$(DUTY_FILE_$(1)),$(SYNTH_FILES)))
	@$(DUTY_TABLE) $(DUTY_BAD_DIR)/$(1)/sim.log > $(DUTY_BAD_DIR)/$(1)/table.txt; \
	    status=$$?; cat $(DUTY_BAD_DIR)/$(1)/table.txt; \
	    test $$status -eq 1 || { echo "gate-duty-check-bad: the check did not fail the $(1) mutant" >&2; exit 1; }
	@test "$$(grep '^gate-duty-check: FAIL' $(DUTY_BAD_DIR)/$(1)/table.txt)" = '$(DUTY_FAIL_$(1))' || \
	    { echo "gate-duty-check-bad: the $(1) mutant did not fail on its gate alone" >&2; exit 1; }
endef

gate-duty-check-bad: gate-duty-check
	rm -rf $(DUTY_BAD_DIR)
	$(call duty_bad_case,tile_write)
	$(call duty_bad_case,write_open)
	@echo "gate-duty-check-bad: both mutants failed on the gate that they hold open, as they must"
endif

# ---------------------------------------------------------------------- power split

# The instance table of a level's sign-off run, split by group and by unit.
# POWER_RUN names another run folder of the level, such as a release's, and
# the layout folder must then hold the DEF and netlist that the run judged.
.PHONY: power-split power-split-bad

POWER_RUN     ?= $(SIGNOFF_OUT_$(LEVEL))
POWER_LAYOUT  ?= $(BUILD)/finish
POWER_DIR     := $(BUILD)/power_split
POWER_BAD_DIR := $(BUILD)/power_split_bad
POWER_SPLIT    = python3 scripts/power_split.py $(1) signoff/$(LEVEL).limits.toml $(POWER_LAYOUT)/$(TOP).def \
                 $(POWER_LAYOUT)/$(TOP).v $(CELL_LIBERTY) $(MACRO_LIBERTY)

power-split:
	@mkdir -p $(POWER_DIR)
	$(call POWER_SPLIT,$(POWER_RUN)) > $(POWER_DIR)/split.txt; \
	    status=$$?; cat $(POWER_DIR)/split.txt; exit $$status

# One copy of the table lacks a clock buffer's line and one adds 0.1 mW to
# a hazard tag register. Both must fail, the first on the missing instance
# and the second on the sequential group.
POWER_BAD_REMOVED := clkbuf_leaf_0_clk
POWER_BAD_CHANGED := u_dwu.u_hazard.g_entry[0].addr_q[0]$$_SDFFE_PP0P_

power-split-bad:
	rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	python3 tests/cases/power_split_bad.py $(POWER_RUN) $(POWER_BAD_DIR)/removed remove '$(POWER_BAD_REMOVED)'
	python3 tests/cases/power_split_bad.py $(POWER_RUN) $(POWER_BAD_DIR)/changed change '$(POWER_BAD_CHANGED)' 0.1
	$(call POWER_SPLIT,$(POWER_BAD_DIR)/removed) > $(POWER_BAD_DIR)/removed.txt; \
	    test $$? -eq 1 || { echo "power-split-bad: the table without $(POWER_BAD_REMOVED) was not failed" >&2; exit 1; }
	grep -q '^power_split: FAIL, the table lacks 1 instances of the DEF ($(POWER_BAD_REMOVED))' $(POWER_BAD_DIR)/removed.txt || \
	    { tail -1 $(POWER_BAD_DIR)/removed.txt; echo "power-split-bad: the removed line failed for another reason" >&2; exit 1; }
	$(call POWER_SPLIT,$(POWER_BAD_DIR)/changed) > $(POWER_BAD_DIR)/changed.txt; \
	    test $$? -eq 1 || { echo "power-split-bad: the table with a changed line was not failed" >&2; exit 1; }
	grep -q '^power_split: FAIL, the split differs from the sign-off figures in sequential, total ' $(POWER_BAD_DIR)/changed.txt || \
	    { tail -1 $(POWER_BAD_DIR)/changed.txt; echo "power-split-bad: the changed line failed for another reason" >&2; exit 1; }
	@tail -qn1 $(POWER_BAD_DIR)/removed.txt $(POWER_BAD_DIR)/changed.txt
	@echo "power-split-bad: both damaged tables failed, as they must"

# ---------------------------------------------------------------------- steady-window power

# The sign-off command's power analysis, run by the project over the
# bench's steady window on the finished layouts of dwu_q256_eco, the gated
# levels and dwu_q256_3buf, beside their whole-run sign-off figures. It is a
# report only, and no level's sign-off configuration holds the window.
STEADY_LEVELS := dwu_q256_eco dwu_q256_lp dwu_q256_compact dwu_q256_3buf

.PHONY: steady-power
steady-power:
	for level in $(STEADY_LEVELS); do \
	    $(SIGNOFF) run signoff/$${level}_steady.toml --only power -j $(SIGNOFF_J) --out build/$$level/signoff/steady || exit 1; \
	done
	python3 scripts/steady_power.py $(foreach level,$(STEADY_LEVELS),$(level) $(SIGNOFF_OUT_$(level)) build/$(level)/signoff/steady)

# ---------------------------------------------------------------------- placement power

# Power of a placed or clock-tree database at TT on the workload run, so
# that the goal is seen before routing. The workload runs on the level's
# RTL with activity_dump bound into the top, and place_power.tcl annotates
# that activity and adds the macro estimates. PLACE_POWER_BUILD names
# another level folder to read the stage database from, which is only read.
.PHONY: place-power-activity place-power place-power-bad

PLACE_POWER_STAGE ?= place
PLACE_POWER_BUILD ?= $(BUILD)
PLACE_POWER_DIR   := $(BUILD)/place_power
PLACE_POWER_VCD   := $(PLACE_POWER_DIR)/activity/workload.vcd
PLACE_POWER_BENCH := $(wildcard rtl/macro/*.v) $(BENCH_FILES) tests/power/activity_dump.sv
PLACE_POWER_LIMITS = signoff/$(LEVEL).limits.toml
PLACE_POWER_TOP   := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,bench top))
PLACE_POWER_SCALE := $(if $(wildcard $(DESIGN_JSON)),$(call design_field,bench timescale))

$(PLACE_POWER_DIR)/activity/done: $(BUILD)/src/done $(BENCH_FILES) tests/power/activity_dump.sv
	rm -rf $(@D) && mkdir -p $(@D)
	@printf '%s\n' $(call SIM_DEFINES,$(SIM_LEVEL)) $(abspath $(SYNTH_FILES) $(PLACE_POWER_BENCH)) > $(@D)/files.f
	python3 tests/lockstep/bench_runs.py $(DESIGN_JSON) | grep '^workload ' > $(@D)/run.txt
	read -r run seed plusargs < $(@D)/run.txt; \
	    $(call SIM_BENCH,$(@D)/files.f,$(PLACE_POWER_TOP),$$seed,$(PLACE_POWER_SCALE),$$plusargs $(SIM_DUMP_ARRAYS) +activity_vcd=$(abspath $(PLACE_POWER_VCD))) \
	        > $(@D)/sim.log 2>&1 || { tail -5 $(@D)/sim.log; exit 1; }
	@grep -qx 'BENCH PASS' $(@D)/sim.log || { tail -5 $(@D)/sim.log; echo "the workload run did not pass" >&2; exit 1; }
	@test -s $(PLACE_POWER_VCD) || { echo "the workload run wrote no dump" >&2; exit 1; }
	touch $@

place-power-activity: $(PLACE_POWER_DIR)/activity/done

# The dump's bits, reduced to toggles and high time, serve the registers
# and kit cells, whose netlist names the dump's own names do not match.
PLACE_POWER_SCOPE := $(PLACE_POWER_TOP).dut
PLACE_POWER_TABLE := $(PLACE_POWER_DIR)/activity/workload.tsv

$(PLACE_POWER_TABLE): $(PLACE_POWER_DIR)/activity/done scripts/vcd_activity.py
	python3 scripts/vcd_activity.py $(PLACE_POWER_VCD) $(PLACE_POWER_SCOPE) $@

# $(1) report, $(2) dump, $(3) activity table, $(4) limits, $(5) log
PLACE_POWER_RUN = DWU_POWER_STAGE=$(PLACE_POWER_STAGE) DWU_POWER_DB_DIR=$(abspath $(PLACE_POWER_BUILD))/$(PLACE_POWER_STAGE) \
                  DWU_POWER_VCD=$(abspath $(2)) DWU_POWER_SCOPE=$(subst .,/,$(PLACE_POWER_SCOPE)) DWU_POWER_TABLE=$(abspath $(3)) \
                  DWU_POWER_LIMITS=$(abspath $(4)) DWU_POWER_REPORT=$(abspath $(1)) \
                  $(call LAYOUT,scripts/place_power.tcl,$(5))

# A stage of the level's own build folder is made first, and another
# folder's is only read.
place-power: $(PLACE_POWER_TABLE) $(if $(filter $(BUILD),$(PLACE_POWER_BUILD)),$(BUILD)/$(PLACE_POWER_STAGE)/done)
	@mkdir -p $(PLACE_POWER_DIR)/$(PLACE_POWER_STAGE)
	$(call PLACE_POWER_RUN,$(PLACE_POWER_DIR)/$(PLACE_POWER_STAGE)/power.txt,$(PLACE_POWER_VCD),$(PLACE_POWER_TABLE),$(PLACE_POWER_LIMITS),$(PLACE_POWER_DIR)/$(PLACE_POWER_STAGE)/power.log); \
	    status=$$?; cat $(PLACE_POWER_DIR)/$(PLACE_POWER_STAGE)/power.txt 2> /dev/null || tail -20 $(PLACE_POWER_DIR)/$(PLACE_POWER_STAGE)/power.log; \
	    exit $$status

# A dump of the clock alone annotates no register, and a copy of the limits
# without the queue macro's estimate leaves the macro group short. Both
# must fail on the placed database, each for its own reason.
PLACE_POWER_BAD_DIR   := $(BUILD)/place_power_bad
PLACE_POWER_BAD_VCD   := tests/cases/power_clock_only.vcd
PLACE_POWER_BAD_MACRO := fakeregfile_128x64

place-power-bad: $(PLACE_POWER_TABLE)
	rm -rf $(PLACE_POWER_BAD_DIR) && mkdir -p $(PLACE_POWER_BAD_DIR)
	python3 scripts/vcd_activity.py $(PLACE_POWER_BAD_VCD) $(PLACE_POWER_SCOPE) $(PLACE_POWER_BAD_DIR)/clock_only.tsv
	grep -v '^macro_mw.$(PLACE_POWER_BAD_MACRO) ' $(PLACE_POWER_LIMITS) > $(PLACE_POWER_BAD_DIR)/limits.toml
	$(call PLACE_POWER_RUN,$(PLACE_POWER_BAD_DIR)/clock_only.txt,$(PLACE_POWER_BAD_VCD),$(PLACE_POWER_BAD_DIR)/clock_only.tsv,$(PLACE_POWER_LIMITS),$(PLACE_POWER_BAD_DIR)/clock_only.log); \
	    test $$? -eq 1 || { echo "place-power-bad: the clock-only dump was not failed" >&2; exit 1; }
	@grep -q '^place_power: FAIL, 0 of [0-9]* register outputs annotated$$' $(PLACE_POWER_BAD_DIR)/clock_only.txt && \
	    ! grep -q 'no macro estimate' $(PLACE_POWER_BAD_DIR)/clock_only.txt || \
	    { cat $(PLACE_POWER_BAD_DIR)/clock_only.txt; echo "place-power-bad: the clock-only dump failed for another reason" >&2; exit 1; }
	$(call PLACE_POWER_RUN,$(PLACE_POWER_BAD_DIR)/no_estimate.txt,$(PLACE_POWER_VCD),$(PLACE_POWER_TABLE),$(PLACE_POWER_BAD_DIR)/limits.toml,$(PLACE_POWER_BAD_DIR)/no_estimate.log); \
	    test $$? -eq 1 || { echo "place-power-bad: the limits without the queue estimate were not failed" >&2; exit 1; }
	@grep -qx 'place_power: FAIL, no macro estimate for $(PLACE_POWER_BAD_MACRO)' $(PLACE_POWER_BAD_DIR)/no_estimate.txt && \
	    test $$(grep -c '^place_power: FAIL' $(PLACE_POWER_BAD_DIR)/no_estimate.txt) -eq 1 || \
	    { cat $(PLACE_POWER_BAD_DIR)/no_estimate.txt; echo "place-power-bad: the missing estimate failed for another reason" >&2; exit 1; }
	@grep -h '^place_power: FAIL' $(PLACE_POWER_BAD_DIR)/clock_only.txt $(PLACE_POWER_BAD_DIR)/no_estimate.txt
	@echo "place-power-bad: the clock-only dump and the missing estimate both failed, as they must"

# ---------------------------------------------------------------------- rst_n trunk

# Routed length by layer of the nets on the rst_n assertion paths to the
# port handshakes, on the finished database
.PHONY: trunk-report
trunk-report: $(BUILD)/finish/done
	DWU_TRUNK_REPORT=$(abspath $(BUILD))/finish/trunk_nets.txt \
	    $(call LAYOUT,scripts/trunk_nets.tcl,$(BUILD)/finish/trunk_nets.log) || { tail -20 $(BUILD)/finish/trunk_nets.log; exit 1; }
	python3 scripts/net_layers.py $(BUILD)/finish/$(TOP).def $(BUILD)/finish/trunk_nets.txt | tee $(BUILD)/finish/trunk_report.txt

# ---------------------------------------------------------------------- path census

# Endpoints under 0 ps and under the census margin at SS, classed by the
# start and end of their worst path, on a stage database of the level, the
# placed one unless CENSUS_STAGE names another.
CENSUS_STAGE ?= place

.PHONY: path-census
path-census: $(BUILD)/$(CENSUS_STAGE)/done
	DWU_CENSUS_STAGE=$(CENSUS_STAGE) DWU_CENSUS_REPORT=$(abspath $(BUILD))/$(CENSUS_STAGE)/census.txt \
	    $(call LAYOUT,scripts/path_census.tcl,$(BUILD)/$(CENSUS_STAGE)/census.log) || \
	    { tail -20 $(BUILD)/$(CENSUS_STAGE)/census.log; exit 1; }

# ---------------------------------------------------------------------- region report

# Density, trial global-route congestion, worst paths by class at SS and
# cell area by unit, over the floorplan regions that the placed macros
# define, on a stage database of the level, the placed one unless
# REGION_STAGE names another. REGION_BUILD names another level folder to
# read the database from, which is only read.
REGION_STAGE ?= place
REGION_BUILD ?= $(BUILD)
REGION_DIR   := $(BUILD)/region

# $(1) report, $(2) log
REGION_RUN = DWU_REGION_STAGE=$(REGION_STAGE) DWU_REGION_DB=$(abspath $(REGION_BUILD))/$(REGION_STAGE)/$(TOP).odb \
             DWU_REGION_REPORT=$(abspath $(1)) $(call LAYOUT,scripts/region_report.tcl,$(2))

.PHONY: region-report region-report-bad
region-report: $(LEVEL_KIT) $(if $(filter $(BUILD),$(REGION_BUILD)),$(BUILD)/$(REGION_STAGE)/done)
	@mkdir -p $(REGION_DIR)/$(REGION_STAGE) && rm -f $(REGION_DIR)/$(REGION_STAGE)/region.txt
	$(call REGION_RUN,$(REGION_DIR)/$(REGION_STAGE)/region.txt,$(REGION_DIR)/$(REGION_STAGE)/region.log); \
	    status=$$?; cat $(REGION_DIR)/$(REGION_STAGE)/region.txt 2> /dev/null || tail -20 $(REGION_DIR)/$(REGION_STAGE)/region.log; \
	    exit $$status

# A queue macro unplaced in memory leaves the regions undefined, and the
# report must fail on it.
region-report-bad: $(LEVEL_KIT) $(if $(filter $(BUILD),$(REGION_BUILD)),$(BUILD)/$(REGION_STAGE)/done)
	@mkdir -p $(REGION_DIR)/bad && rm -f $(REGION_DIR)/bad/region.txt
	DWU_REGION_CASE=tests/cases/region_bad.tcl \
	    $(call REGION_RUN,$(REGION_DIR)/bad/region.txt,$(REGION_DIR)/bad/region.log); \
	    test $$? -eq 1 || { echo "region-report-bad: the report passed a database with an unplaced queue macro" >&2; exit 1; }
	@grep -q '^region_report: FAIL, 7 of 8 queue macros .* are placed$$' $(REGION_DIR)/bad/region.txt || \
	    { cat $(REGION_DIR)/bad/region.txt; echo "region-report-bad: the report failed for another reason" >&2; exit 1; }
	@grep -h '^region_report: FAIL' $(REGION_DIR)/bad/region.txt
	@echo "region-report-bad: the unplaced queue macro failed the report, as it must"

# ---------------------------------------------------------------------- bench cases

# The bench's case files are written by the reference model's case
# generator. make cases writes the sets that are not locked: that of
# dwu_q256_3buf, at three buffers, and the two-buffer light-tile set that
# the light-tile test reads at dwu_q256_lp. cases-check writes every set
# again in the build folder and requires each to equal its committed folder
# file for file, byte for byte. cases-check-bad writes the level's set with
# two buffers, which the comparison must fail.
GEN_CASES       := python3 model/gen_cases.py
CASES_DIR       := build/cases
CASES_3BUF_ARGS := --entries 256 --buffers 3 --runs all
CASES_2BUF_ARGS := --entries 256 --runs light_tiles

# $(1) committed folder, $(2) written folder; prints every file that differs
CASES_COMPARE = test "$$(cd $(1) && ls *.hex)" = "$$(cd $(2) && ls *.hex)" && \
                ! for file in $(2)/*.hex; do cmp -s $$file $(1)/$$(basename $$file) || echo "$$file"; done | grep .

.PHONY: cases cases-check cases-check-bad light-tiles-lp light-tiles-lp-bad bench-3buf-bad

cases:
	$(GEN_CASES) $(CASES_3BUF_ARGS) --out tests/cases/q256_3buf
	$(GEN_CASES) $(CASES_2BUF_ARGS) --out tests/cases/q256_2buf

cases-check:
	rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)
	$(GEN_CASES) --out $(CASES_DIR)/q128
	$(GEN_CASES) --entries 256 --out $(CASES_DIR)/q256
	$(GEN_CASES) $(CASES_3BUF_ARGS) --out $(CASES_DIR)/q256_3buf
	$(GEN_CASES) $(CASES_2BUF_ARGS) --out $(CASES_DIR)/q256_2buf
	@for pair in tests/cases:q128 tests/cases/q256:q256 tests/cases/q256_3buf:q256_3buf tests/cases/q256_2buf:q256_2buf; do \
	    committed=$${pair%%:*}; written=$(CASES_DIR)/$${pair##*:}; \
	    $(call CASES_COMPARE,$$committed,$$written) || { echo "cases-check: FAIL, $$committed differs from $$written" >&2; exit 1; }; \
	    echo "cases-check: $$committed equals the generator's output, $$(ls $$committed/*.hex | wc -l) files"; \
	done

cases-check-bad:
	rm -rf $(CASES_DIR)/bad && mkdir -p $(CASES_DIR)/bad
	$(GEN_CASES) --entries 256 --runs all --out $(CASES_DIR)/bad
	@if $(call CASES_COMPARE,tests/cases/q256_3buf,$(CASES_DIR)/bad) > $(CASES_DIR)/bad.txt; then \
	    echo "cases-check-bad: the set written with two buffers equals that of dwu_q256_3buf" >&2; exit 1; fi
	@echo "cases-check-bad: $$(wc -l < $(CASES_DIR)/bad.txt) files of the set written with two buffers differ, as they must"

# ---- light tiles at dwu_q256_lp

# The light-tile test of the bench of dwu_q256_3buf runs on the RTL of
# dwu_q256_lp, in the two-buffer order of the set in tests/cases/q256_2buf,
# and prints its figure. It fails unless the run passes the bench. The bad
# case changes the expected signature of the first store, which the run
# must fail on that store alone.
LIGHT_LP_DIR     := build/dwu_q256_lp/light_tiles
LIGHT_LP_BAD_DIR := build/dwu_q256_lp/light_tiles_bad
LIGHT_LP_BENCH   := $(addprefix build/dwu_q256_3buf/src/tb/,dwu_tb_raster.sv dwu_tb_combiner.sv dwu_tb_tile_engine.sv dwu_tb.sv)
LIGHT_LP_DEFINES := DWU_QUEUE_ENTRIES=256 DWU_TOP=dwu_q256 DWU_TILE_BUFFERS=2

# $(1) folder, $(2) plusargs, $(3) bench defines
define lp_bench_run
	$(MAKE) --no-print-directory build/dwu_q256_lp/src/done LEVEL=dwu_q256_lp
	$(MAKE) --no-print-directory build/dwu_q256_3buf/src/done LEVEL=dwu_q256_3buf
	@mkdir -p $(1)
	@printf '%s\n' $(call SIM_DEFINES,$(or $(3),$(LIGHT_LP_DEFINES))) \
	    $(abspath $(shell python3 scripts/design_field.py designs/dwu_q256_lp.json files) $(wildcard rtl/macro/*.v) $(LIGHT_LP_BENCH)) \
	    > $(1)/files.f
	$(call SIM_BENCH,$(1)/files.f,dwu_tb,1,1ns/1ps,$(2) +period_ns=1.0) > $(1)/sim.log 2>&1; \
	    echo "exit $$?" >> $(1)/sim.log
endef

# $(1) folder, $(2) case folder
light_lp_run = $(call lp_bench_run,$(1),+test=light_tiles +cases=$(2))

light-tiles-lp:
	$(call light_lp_run,$(LIGHT_LP_DIR),tests/cases/q256_2buf/)
	@tail -2 $(LIGHT_LP_DIR)/sim.log | tr '\n' ' ' | grep -qx 'BENCH PASS exit 0 ' || \
	    { grep -e '^ERROR' -e '^BENCH' -e '^exit' $(LIGHT_LP_DIR)/sim.log; echo "light-tiles-lp: FAIL" >&2; exit 1; }
	@grep -q '^FIGURE light_tile_quads_per_kiloclock [0-9][0-9]*$$' $(LIGHT_LP_DIR)/sim.log || \
	    { echo "light-tiles-lp: FAIL, the run printed no figure" >&2; exit 1; }
	@grep -e '^FIGURE' -e '^steady window' $(LIGHT_LP_DIR)/sim.log

light-tiles-lp-bad:
	rm -rf $(LIGHT_LP_BAD_DIR) && mkdir -p $(LIGHT_LP_BAD_DIR)/cases
	cp tests/cases/q256_2buf/*.hex $(LIGHT_LP_BAD_DIR)/cases/
	awk '!done && /^[0-9a-f]+$$/ && /2$$/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } { print }' \
	    tests/cases/q256_2buf/light_tiles_commands.hex > $(LIGHT_LP_BAD_DIR)/cases/light_tiles_commands.hex
	! cmp -s tests/cases/q256_2buf/light_tiles_commands.hex $(LIGHT_LP_BAD_DIR)/cases/light_tiles_commands.hex
	$(call light_lp_run,$(LIGHT_LP_BAD_DIR),$(LIGHT_LP_BAD_DIR)/cases/)
	@grep -qx 'BENCH FAIL' $(LIGHT_LP_BAD_DIR)/sim.log || \
	    { tail -5 $(LIGHT_LP_BAD_DIR)/sim.log; echo "light-tiles-lp-bad: the run passed a wrong store signature" >&2; exit 1; }
	@test "$$(grep '^ERROR' $(LIGHT_LP_BAD_DIR)/sim.log)" = "$$(grep '^ERROR .*: store 0 signature ' $(LIGHT_LP_BAD_DIR)/sim.log)" || \
	    { grep '^ERROR' $(LIGHT_LP_BAD_DIR)/sim.log; echo "light-tiles-lp-bad: the run failed on more than the first store" >&2; exit 1; }
	@grep '^ERROR' $(LIGHT_LP_BAD_DIR)/sim.log
	@echo "light-tiles-lp-bad: the run failed on the signature of the first store, as it must"

# ---- level bench on two buffers

# The bench of dwu_q256_3buf, at three buffers, runs its ring and tiles
# tests on the RTL of dwu_q256_lp. Both must fail: the ring test on the
# identifier alone, and the tiles test in its first segment, whose third
# prepare comes before the first release, which two buffers hold.
BENCH_3BUF_BAD_DIR     := build/dwu_q256_lp/bench_3buf_bad
BENCH_3BUF_BAD_DEFINES := DWU_QUEUE_ENTRIES=256 DWU_TOP=dwu_q256 DWU_TILE_BUFFERS=3

bench-3buf-bad:
	$(call lp_bench_run,$(BENCH_3BUF_BAD_DIR)/ring,+test=ring,$(BENCH_3BUF_BAD_DEFINES))
	$(call lp_bench_run,$(BENCH_3BUF_BAD_DIR)/tiles,+test=tiles,$(BENCH_3BUF_BAD_DEFINES))
	@grep -qx 'BENCH FAIL' $(BENCH_3BUF_BAD_DIR)/ring/sim.log && grep -qx 'BENCH FAIL' $(BENCH_3BUF_BAD_DIR)/tiles/sim.log || \
	    { echo "bench-3buf-bad: the level's bench passed a run on two buffers" >&2; exit 1; }
	@grep -q 'ring register 00 reads 44570110, expected 44570111' $(BENCH_3BUF_BAD_DIR)/ring/sim.log && \
	    ! grep '^ERROR' $(BENCH_3BUF_BAD_DIR)/ring/sim.log | grep -v -e ' register 00 reads ' -e ' address 00 data ' || \
	    { grep '^ERROR' $(BENCH_3BUF_BAD_DIR)/ring/sim.log; echo "bench-3buf-bad: the ring test failed on more than the identifier" >&2; exit 1; }
	@test "$$(grep -c '^ERROR' $(BENCH_3BUF_BAD_DIR)/tiles/sim.log)" -eq 1 && \
	    grep -q '^ERROR [0-9]*: segment 0 stalls: .* commands 3 of 12$$' $(BENCH_3BUF_BAD_DIR)/tiles/sim.log || \
	    { grep '^ERROR' $(BENCH_3BUF_BAD_DIR)/tiles/sim.log; echo "bench-3buf-bad: the tiles test failed for another reason" >&2; exit 1; }
	@grep -h '^ERROR' $(BENCH_3BUF_BAD_DIR)/ring/sim.log $(BENCH_3BUF_BAD_DIR)/tiles/sim.log | head -3
	@echo "bench-3buf-bad: the level's bench failed on two buffers at the identifier and the third prepare, as it must"

# ---------------------------------------------------------------------- continuous integration

# CI covers the five levels with a flow of their own, dwu, dwu_q256,
# dwu_q256_1g2, dwu_q256_lp and dwu_q256_compact: the bench with its mutants
# (the compact level's bench alone), the flow through placement and its
# equivalence, the early sign-off of the placed layout, the floorplan, pin
# order and scan targets, the reset and scan simulations, and the kit-update
# checks, and at dwu_q256_lp the gate-access and gate-duty checks.
# Each own check must also fail, with exit code 1, on the bad case kept for it.
SIGNOFF     := signoff
SIGNOFF_J   := 8
CI_CHECKS   := lock,design,bench,coverage,mutants
CHECK_DIR   := $(BUILD)/check

# The protocol models run outside CI; rumur comes from the distribution.
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y --no-install-recommends rumur; }
	$(MAKE) -C model

$(KIT_UPDATE_FILES) &: scripts/kit_update.py scripts/remap.txt
	python3 scripts/kit_update.py build $(KIT_UPDATE)

kit-update: $(KIT_UPDATE_FILES)

# The remap check must fail on a copy whose OAI221 network swaps two inputs.
kit-update-check: kit-update
	python3 scripts/kit_update.py check $(KIT_UPDATE)/withdrawn_cells.txt
	python3 scripts/kit_update.py check tests/cases/kit_update/withdrawn_bad.txt > $(KIT_UPDATE)/bad.log; \
	    test $$? -eq 1 || { echo "the withdrawn-cell check passed a bad list" >&2; exit 1; }
	python3 scripts/kit_update.py remap scripts/remap.txt
	sed 's/^\(OAI221 .*OA21x2(A1=B1, A2=\)B2, B=C)/\1C, B=B2)/' scripts/remap.txt > $(KIT_UPDATE)/remap_bad.txt
	! cmp -s scripts/remap.txt $(KIT_UPDATE)/remap_bad.txt
	python3 scripts/kit_update.py remap $(KIT_UPDATE)/remap_bad.txt > $(KIT_UPDATE)/remap_bad.log; \
	    test $$? -eq 1 && grep -q 'OAI221.*differs' $(KIT_UPDATE)/remap_bad.log || \
	    { echo "the remap check passed a wrong network" >&2; exit 1; }

# The compact level's RTL is the low-power level's under another top name,
# so its coverage and mutants are those of dwu_q256_lp and CI leaves them out.
CI_CHECKS_dwu_q256_compact := lock,design,bench

ci-function: $(if $(ECO_SRC),$(ECO_SRC)/done) $(if $(GRADE_SRC),$(GRADE_SRC)/done)
	$(SIGNOFF) run signoff/$(LEVEL).toml --only $(or $(CI_CHECKS_$(LEVEL)),$(CI_CHECKS)) -j $(SIGNOFF_J) --out $(BUILD)/signoff/ci-function

# The ECO level's constraints and corners are judged early on the frozen
# block's placement, the last layout that CI builds of it.
ci-layout: equiv-place kit-update layout-check layout-check-bad
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/ci-early
	$(if $(filter dwu,$(TOP)),$(SIGNOFF) run signoff/$(TOP)_eco.toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/ci-early-eco)

# The placed design against the floorplan, pin order and scan targets. The
# bad case turns a macro, cuts a chain, allows signals onto M8 and exchanges
# two pins, and the pin order must be among its findings.
layout-check: $(BUILD)/place/done
	@mkdir -p $(CHECK_DIR)
	$(call LAYOUT,scripts/check_layout.tcl,$(CHECK_DIR)/layout.log) || { grep FAIL $(CHECK_DIR)/layout.log; exit 1; }

layout-check-bad: $(BUILD)/place/done
	@mkdir -p $(CHECK_DIR)
	DWU_CHECK_CASE=tests/cases/layout_bad.tcl $(call LAYOUT,scripts/check_layout.tcl,$(CHECK_DIR)/layout_bad.log); \
	    test $$? -eq 1 || { echo "the layout check passed a damaged database" >&2; exit 1; }
	grep -q "FAIL pin order" $(CHECK_DIR)/layout_bad.log || { echo "the layout check missed the exchanged pins" >&2; exit 1; }
ifeq ($(LEVEL),dwu_q256_compact)
	DWU_CHECK_CASE=tests/cases/outline_bad.tcl $(call LAYOUT,scripts/check_layout.tcl,$(CHECK_DIR)/outline_bad.log); \
	    test $$? -eq 1 || { echo "the layout check passed the compact outline against a 75% start" >&2; exit 1; }
	grep -q "FAIL outline sized for 82.8% utilization, target 75.0%" $(CHECK_DIR)/outline_bad.log && \
	    grep -q "FAIL utilization .* above 60.0%" $(CHECK_DIR)/outline_bad.log || \
	    { echo "the layout check missed the start or the ceiling of the compact outline" >&2; exit 1; }
endif
ifeq ($(LEVEL),dwu_q256_3buf)
	DWU_CHECK_CASE=tests/cases/outline_3buf_bad.tcl $(call LAYOUT,scripts/check_layout.tcl,$(CHECK_DIR)/outline_bad.log); \
	    test $$? -eq 1 || { echo "the layout check passed the three-buffer outline against a 60% start" >&2; exit 1; }
	grep -q "FAIL outline sized for 66.9% utilization, target 60.0%" $(CHECK_DIR)/outline_bad.log && \
	    grep -q "FAIL utilization .* above 50.0%" $(CHECK_DIR)/outline_bad.log || \
	    { echo "the layout check missed the start or the ceiling of the three-buffer outline" >&2; exit 1; }
endif

ci-simulation: ci-layout
	$(MAKE) reset-test reset-test-bad
	$(MAKE) scan-test scan-test-bad STAGE=place

# The two levels run side by side: each bench run on four threads, and the
# flows one level after the other on the layout's eight. The kit update,
# which both levels read, is built first.
# The derivative's ECO adds its function checks on the patched copy, and,
# once the derivative's synthesis is built, the comparison of the two
# netlists and the bench's bad case; it has no flow before the routed
# database.
CI_SIGNOFF_J := 4
CI_LEVELS    := dwu dwu_q256
CI_FUNCTION  := $(addprefix ci-function-,$(CI_LEVELS) dwu_q256_eco dwu_q256_1g2 dwu_q256_lp dwu_q256_compact dwu_q256_3buf)
CI_JOBS      := $(CI_FUNCTION) ci-flows ci-flow-lp ci-flow-compact ci-flow-3buf ci-gates ci-gates-3buf kit-update-check

$(CI_FUNCTION): ci-function-%:
	$(MAKE) --no-print-directory ci-function LEVEL=$* SIGNOFF_J=$(CI_SIGNOFF_J)

# The low-power level's gate-access check and its bad case run on its
# patched copy, and its flow runs beside the others; its pin check against
# the placed dwu_q256 follows once ci-flows has built that.
ci-gates:
	$(MAKE) --no-print-directory gate-access gate-access-bad gate-duty-check gate-duty-check-bad LEVEL=dwu_q256_lp

ci-flow-lp:
	$(MAKE) --no-print-directory ci-layout ci-simulation LEVEL=dwu_q256_lp

ci-flow-compact:
	$(MAKE) --no-print-directory ci-layout ci-simulation LEVEL=dwu_q256_compact

ci-flow-3buf:
	$(MAKE) --no-print-directory ci-layout ci-simulation LEVEL=dwu_q256_3buf

# The three-buffer level's gate checks, its case sets and its bench's runs on
# the RTL of dwu_q256_lp, each with its bad case. Its lockstep against
# dwu_q256_lp runs in make signoff only.
ci-gates-3buf:
	$(MAKE) --no-print-directory gate-access gate-access-bad gate-access-ce-bad gate-duty-check gate-duty-check-bad LEVEL=dwu_q256_3buf
	$(MAKE) --no-print-directory cases-check cases-check-bad light-tiles-lp light-tiles-lp-bad bench-3buf-bad LEVEL=dwu_q256_3buf

# The speed grade's flow follows that of dwu_q256, whose placed pins its
# pin check reads.
ci-flows:
	$(foreach level,$(CI_LEVELS),$(MAKE) --no-print-directory ci-layout ci-simulation LEVEL=$(level) &&) true
	$(MAKE) --no-print-directory eco-compare eco-compare-bad eco-bench-bad LEVEL=dwu_q256_eco
	$(MAKE) --no-print-directory ci-layout ci-simulation pin-check pin-check-bad LEVEL=dwu_q256_1g2 PIN_STAGE=place

# The low-power level's patched copy is made once, ahead of the three jobs
# that read it.
ci:
	$(MAKE) --no-print-directory kit-update
	$(MAKE) --no-print-directory build/dwu_q256_lp/src/done LEVEL=dwu_q256_lp
	$(MAKE) --no-print-directory build/dwu_q256_compact/src/done LEVEL=dwu_q256_compact
	$(MAKE) --no-print-directory build/dwu_q256_3buf/src/done LEVEL=dwu_q256_3buf
	$(MAKE) --no-print-directory -j $(words $(CI_JOBS)) --output-sync=target $(CI_JOBS)
	$(MAKE) --no-print-directory pin-check pin-check-bad LEVEL=dwu_q256_lp PIN_STAGE=place
	$(MAKE) --no-print-directory pin-check pin-check-bad LEVEL=dwu_q256_compact PIN_STAGE=place
	$(MAKE) --no-print-directory pin-check pin-check-bad LEVEL=dwu_q256_3buf PIN_STAGE=place
	@echo "ci: $(words $(CI_JOBS)) jobs and the pin checks of the low-power, compact and three-buffer levels passed, 0 failed"

# ---------------------------------------------------------------------- sign-off

# The sign-off command judges the finished layout of each level, and the own
# checks cover what it does not measure: insertion delay and skew, utilization and
# SLVT share, withdrawn cells, macro placement of the ECO, the scan shift, the
# four-state reset, the kit-update list, the equivalence of the frozen block with
# its frozen RTL, and the hand-off views. Every check runs, each bad case must fail,
# and the target fails if anything did. The ECO and the derivative are extracted
# with the scaled rules and may hold no withdrawn cell, the derivative in none
# of its stage databases.
STAGES       := floorplan pdn scan scan_stitch place cts route finish
Q256_STAGES  := floorplan pdn scan scan_stitch place cts route repair finish
GRADE_STAGES := floorplan pdn scan scan_stitch place cts spares route repair finish
ECO_STAGES   := patch spares route repair finish

ifeq ($(LEVEL),dwu)
LEVEL_BUILD     := $(BUILD)
LEVEL_RC_ENV    :=
WITHDRAWN_LIMIT :=
REPORT_STAGES   := finish
else ifeq ($(LEVEL),dwu_eco)
LEVEL_BUILD     := $(BUILD_ECO)
LEVEL_RC_ENV    := DWU_RC_TCL=$(abspath $(KIT_UPDATE))/set_rc.tcl DWU_RCX_RULES=$(abspath $(KIT_UPDATE))/rcx_patterns.rules
WITHDRAWN_LIMIT := 0
REPORT_STAGES   := finish
else ifeq ($(LEVEL),dwu_q256)
LEVEL_BUILD     := $(BUILD)
LEVEL_RC_ENV    :=
WITHDRAWN_LIMIT := 0
REPORT_STAGES   := $(Q256_STAGES)
else ifneq ($(filter $(OWN_FLOW_LEVELS),$(LEVEL)),)
LEVEL_BUILD     := $(BUILD)
LEVEL_RC_ENV    :=
WITHDRAWN_LIMIT := 0
REPORT_STAGES   := $(GRADE_STAGES)
else
LEVEL_BUILD     := $(BUILD)
LEVEL_RC_ENV    :=
WITHDRAWN_LIMIT := 0
REPORT_STAGES   := $(ECO_STAGES)
endif

FINAL         := $(LEVEL_BUILD)/finish
LEVEL_CHECK   := $(LEVEL_BUILD)/check
SIGNOFF_FLAGS :=
CLOCK_NAMES   := clk rg_clk
OWN_CHECKS     = clock-report clock-report-bad design-report design-report-bad \
                 scan-test scan-test-bad reset-test reset-test-bad kit-update-check \
                 $(if $(filter dwu,$(LEVEL)),eco-census eco-census-bad equiv-release equiv-release-bad) \
                 $(if $(filter dwu_eco,$(LEVEL)),macro-check macro-check-bad handoff-check) \
                 $(if $(filter dwu_q256,$(LEVEL)),layout-check layout-check-bad equiv equiv-place reset-test-routed handoff-check) \
                 $(if $(filter dwu_q256_eco,$(LEVEL)),eco-compare eco-compare-bad eco-paths macro-check macro-check-bad \
                      spare-check spare-check-bad eco-bench-bad handoff-check) \
                 $(if $(filter dwu_q256_1g2,$(LEVEL)),layout-check layout-check-bad equiv equiv-place reset-test-routed \
                      spare-check spare-check-bad pin-check pin-check-bad grade-lockstep grade-lockstep-bad \
                      ir-groups ir-groups-bad handoff-check) \
                 $(if $(filter dwu_q256_lp,$(LEVEL)),layout-check layout-check-bad equiv equiv-place reset-test-routed \
                      spare-check spare-check-bad pin-check pin-check-bad gate-access gate-access-bad lockstep lockstep-bad \
                      gate-duty-check gate-duty-check-bad ir-groups ir-groups-bad power-split power-split-bad handoff-check) \
                 $(if $(filter dwu_q256_compact,$(LEVEL)),layout-check layout-check-bad equiv equiv-place reset-test-routed \
                      spare-check spare-check-bad pin-check pin-check-bad gate-access gate-access-bad \
                      gate-duty-check gate-duty-check-bad ir-groups ir-groups-bad power-split power-split-bad handoff-check) \
                 $(if $(filter dwu_q256_3buf,$(LEVEL)),layout-check layout-check-bad equiv equiv-place reset-test-routed \
                      spare-check spare-check-bad pin-check pin-check-bad gate-access gate-access-bad lockstep lockstep-bad \
                      gate-duty-check gate-duty-check-bad cases-check cases-check-bad light-tiles-lp light-tiles-lp-bad \
                      bench-3buf-bad gate-access-ce-bad ir-groups ir-groups-bad power-split power-split-bad handoff-check)

clock-report: $(FINAL)/done
	$(LEVEL_RC_ENV) DWU_CLOCK_STAGE=finish DWU_CLOCK_NAMES="$(CLOCK_NAMES)" \
	    $(call LAYOUT_IN,$(LEVEL_BUILD),scripts/clock_report.tcl,$(FINAL)/clock_report.log) || \
	    { tail -20 $(FINAL)/clock_report.log; exit 1; }
	@cat $(FINAL)/clock_report.txt
ifeq ($(LEVEL),dwu_q256_eco)
	@mkdir -p $(LEVEL_CHECK)
	$(LEVEL_RC_ENV) DWU_CLOCK_STAGE=finish DWU_CLOCK_NAMES="$(CLOCK_NAMES)" DWU_CLOCK_REPORT=$(abspath $(LEVEL_CHECK))/clock_start.txt \
	    $(call LAYOUT_IN,$(START),scripts/clock_report.tcl,$(LEVEL_CHECK)/clock_start.log) || \
	    { tail -20 $(LEVEL_CHECK)/clock_start.log; exit 1; }
	@echo "start database of the ECO:" && cat $(LEVEL_CHECK)/clock_start.txt
endif

clock-report-bad: $(FINAL)/done
	@mkdir -p $(LEVEL_CHECK)
	$(LEVEL_RC_ENV) DWU_CLOCK_STAGE=finish DWU_SKEW_LIMIT=10 DWU_CLOCK_REPORT=$(abspath $(LEVEL_CHECK))/clock_bad.txt \
	    $(call LAYOUT_IN,$(LEVEL_BUILD),scripts/clock_report.tcl,$(LEVEL_CHECK)/clock_bad.log); \
	    test $$? -eq 1 || { echo "the clock report passed a 10 ps skew limit" >&2; exit 1; }

# Each stage database of the level gets its report. Where no withdrawn cell
# may stand, no SLVT sequential may either, since the kit update withdraws them.
design_report = DWU_REPORT_STAGE=$(1) DWU_WITHDRAWN_LIST=$(abspath $(KIT_UPDATE))/withdrawn_cells.txt \
                DWU_WITHDRAWN_LIMIT=$(WITHDRAWN_LIMIT) $(if $(WITHDRAWN_LIMIT),DWU_SLVT_SEQUENTIAL_LIMIT=0) \
                $(call LAYOUT_IN,$(LEVEL_BUILD),scripts/design_report.tcl,$(LEVEL_BUILD)/$(1)/design_report.log)

design-report: $(FINAL)/done kit-update
	@status=0; \
	for stage in $(REPORT_STAGES); do \
	    $(call design_report,$$stage) || { tail -20 $(LEVEL_BUILD)/$$stage/design_report.log; status=1; }; \
	done; \
	cat $(FINAL)/design_report.txt; \
	exit $$status

# Both released levels must fail a 1% SLVT limit. At the ECO level, the frozen
# block must also fail the limit of no withdrawn cell. At the derivative, a
# placed database with one flop turned SLVT and one cell turned into a
# withdrawn one must fail all three limits.
BAD_REPORT_STAGE := $(if $(filter dwu_q256_eco,$(LEVEL)),patch,place)

design-report-bad: $(FINAL)/done $(if $(filter dwu_eco,$(LEVEL)),$(FROZEN)/finish/done) kit-update
	@mkdir -p $(LEVEL_CHECK)
ifneq ($(filter dwu_q256 dwu_q256_eco $(OWN_FLOW_LEVELS),$(LEVEL)),)
	DWU_REPORT_CASE=tests/cases/design_bad.tcl DWU_SLVT_LIMIT=0 DWU_REPORT_FILE=$(abspath $(LEVEL_CHECK))/design_bad.txt \
	    $(call design_report,$(BAD_REPORT_STAGE)) > $(LEVEL_CHECK)/design_bad.log; \
	    test $$? -eq 1 || { echo "the design report passed a damaged database" >&2; exit 1; }
	@for row in "SLVT instances" "SLVT sequentials" "withdrawn-cell instances"; do \
	    grep -q "^$$row .*FAIL" $(LEVEL_CHECK)/design_bad.txt || { echo "the design report missed the bad $$row" >&2; exit 1; }; \
	done
else
	DWU_REPORT_STAGE=finish DWU_SLVT_LIMIT=1 DWU_WITHDRAWN_LIST=$(abspath $(KIT_UPDATE))/withdrawn_cells.txt \
	    DWU_REPORT_FILE=$(abspath $(LEVEL_CHECK))/design_bad.txt \
	    $(call LAYOUT_IN,$(LEVEL_BUILD),scripts/design_report.tcl,$(LEVEL_CHECK)/design_bad.log); \
	    test $$? -eq 1 || { echo "the design report passed a 1% SLVT limit" >&2; exit 1; }
	$(if $(WITHDRAWN_LIMIT),DWU_REPORT_STAGE=finish DWU_WITHDRAWN_LIST=$(abspath $(KIT_UPDATE))/withdrawn_cells.txt \
	    DWU_WITHDRAWN_LIMIT=$(WITHDRAWN_LIMIT) DWU_REPORT_FILE=$(abspath $(LEVEL_CHECK))/design_frozen.txt \
	    $(call LAYOUT_IN,$(FROZEN),scripts/design_report.tcl,$(LEVEL_CHECK)/design_frozen.log); \
	    test $$? -eq 1 || { echo "the design report passed the frozen block without withdrawn-cell limit" >&2; exit 1; })
endif

# The macros of the ECO keep the frozen block's places and orientations.
ifeq ($(TOP),dwu)
macro-check: $(BUILD)/finish/done $(BUILD_ECO)/finish/done
	python3 scripts/check_macros.py $(BUILD)/finish/dwu.def $(BUILD_ECO)/finish/dwu.def

macro-check-bad: $(BUILD)/finish/done $(BUILD_ECO)/finish/done
	@mkdir -p $(BUILD_ECO)/check
	python3 tests/cases/macro_bad.py $(BUILD_ECO)/finish/dwu.def $(BUILD_ECO)/check/macro_bad.def
	python3 scripts/check_macros.py $(BUILD)/finish/dwu.def $(BUILD_ECO)/check/macro_bad.def > $(BUILD_ECO)/check/macro_bad.log; \
	    test $$? -eq 1 || { echo "the macro check passed a moved macro" >&2; exit 1; }

# ---------------------------------------------------------------------- kit-update census

# The census reads a routed database of the frozen block, the finished one
# unless DWU_CENSUS_STAGE names another.
DWU_CENSUS_STAGE ?= finish
CENSUS_DIR       := $(BUILD)/$(DWU_CENSUS_STAGE)

eco-census: $(BUILD)/$(DWU_CENSUS_STAGE)/done kit-update
	@mkdir -p $(CENSUS_DIR)
	DWU_CENSUS_STAGE=$(DWU_CENSUS_STAGE) DWU_CENSUS_KIT=$(abspath $(KIT_UPDATE)) \
	    $(call LAYOUT,scripts/eco_census.tcl,$(CENSUS_DIR)/eco_census.log) || { grep FAIL $(CENSUS_DIR)/eco_census.log; exit 1; }
	@cat $(CENSUS_DIR)/eco_census.txt

# A copy of the replacement table without the most frequent withdrawn
# master must fail the census.
eco-census-bad: $(BUILD)/$(DWU_CENSUS_STAGE)/done kit-update
	@mkdir -p $(CHECK_DIR)
	grep -v '^set kit_replacement(OAI22xp33_ASAP7_75t_R) ' $(KIT_UPDATE)/replacements.tcl > $(CHECK_DIR)/replacements_bad.tcl && \
	    ! cmp -s $(KIT_UPDATE)/replacements.tcl $(CHECK_DIR)/replacements_bad.tcl
	DWU_CENSUS_STAGE=$(DWU_CENSUS_STAGE) DWU_CENSUS_KIT=$(abspath $(KIT_UPDATE)) \
	    DWU_CENSUS_REPLACEMENTS=$(abspath $(CHECK_DIR))/replacements_bad.tcl \
	    DWU_CENSUS_REPORT=$(abspath $(CHECK_DIR))/eco_census_bad.txt \
	    $(call LAYOUT,scripts/eco_census.tcl,$(CHECK_DIR)/eco_census_bad.log); \
	    test $$? -eq 1 && grep -q 'FAIL, no replacement for OAI22xp33_ASAP7_75t_R ' $(CHECK_DIR)/eco_census_bad.log || \
	    { echo "the census passed a replacement table without OAI22xp33_ASAP7_75t_R" >&2; exit 1; }
	@grep FAIL $(CHECK_DIR)/eco_census_bad.log

endif

# Both chains are built to GDS side by side, the derivative's followed by
# its ECO and its speed grade, the frozen block's by its ECO, the
# low-power, compact and three-buffer levels, and then each level is
# signed off in turn, since one sign-off run takes most of the memory.
SIGNOFF_OUT_dwu          := $(FROZEN)/signoff/dwu
SIGNOFF_OUT_dwu_eco      := $(FROZEN)/signoff/dwu_eco
SIGNOFF_OUT_dwu_q256     := build/dwu_q256/signoff/dwu_q256
SIGNOFF_OUT_dwu_q256_eco := build/dwu_q256_eco/signoff/dwu_q256_eco
SIGNOFF_OUT_dwu_q256_1g2 := build/dwu_q256_1g2/signoff/dwu_q256_1g2
SIGNOFF_OUT_dwu_q256_lp  := build/dwu_q256_lp/signoff/dwu_q256_lp
SIGNOFF_OUT_dwu_q256_compact := build/dwu_q256_compact/signoff/dwu_q256_compact
SIGNOFF_OUT_dwu_q256_3buf := build/dwu_q256_3buf/signoff/dwu_q256_3buf
LEVEL_GOAL_dwu           := eco-finish
LEVEL_LOWPOWER_dwu       := dwu_q256_lp dwu_q256_compact dwu_q256_3buf
LEVEL_GOAL_dwu_q256      := finish
LEVEL_NEXT_dwu_q256      := dwu_q256_eco
LEVEL_GRADE_dwu_q256     := dwu_q256_1g2

signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_$(1)) || status=1; \
                for check in $$($(MAKE) --no-print-directory -s own-checks LEVEL=$(1)); do \
                    $(MAKE) --no-print-directory $$check STAGE=finish LEVEL=$(1) || { echo "$(1) $$check: FAIL"; status=1; }; \
                done;

# A level that fails to build does not keep the levels after it from
# being built, and the target fails at the end.
$(addprefix level-,$(CI_LEVELS)): level-%:
	$(MAKE) --no-print-directory $(LEVEL_GOAL_$*) LEVEL=$*
	@status=0; \
	$(if $(LEVEL_NEXT_$*),$(MAKE) --no-print-directory eco-finish LEVEL=$(LEVEL_NEXT_$*) || status=1;) \
	$(if $(LEVEL_GRADE_$*),$(MAKE) --no-print-directory finish LEVEL=$(LEVEL_GRADE_$*) || status=1;) \
	$(foreach level,$(LEVEL_LOWPOWER_$*),$(MAKE) --no-print-directory finish LEVEL=$(level) || status=1;) \
	exit $$status

signoff:
	$(MAKE) --no-print-directory kit-update
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target $(addprefix level-,$(CI_LEVELS)) || status=1; \
	$(foreach level,$(LEVELS),$(call signoff_level,$(level))) \
	exit $$status

own-checks:
	@echo $(OWN_CHECKS)

# Pictures of the routed levels for the documents, cells only, before fill;
# the speed grade's and the low-power level's after their repair stage
images: $(BUILD)/route/done $(BUILD_ECO)/repair/done kit-update
	$(MAKE) --no-print-directory build/dwu_q256/route/done LEVEL=dwu_q256
	QT_QPA_PLATFORM=offscreen DWU_BUILD=$(abspath $(BUILD)) DWU_STAGE=route DWU_IMAGE=$(abspath $(BUILD))/route/dwu.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/route/image.log 2>&1
	QT_QPA_PLATFORM=offscreen DWU_BUILD=$(abspath $(BUILD_ECO)) DWU_STAGE=repair DWU_IMAGE=$(abspath $(BUILD_ECO))/repair/dwu.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD_ECO)/repair/image.log 2>&1
	convert $(BUILD)/route/dwu.png -resize 70% -colors 16 doc/images/dwu_routed.png
	convert $(BUILD_ECO)/repair/dwu.png -resize 70% -colors 16 doc/images/dwu_eco_routed.png
	QT_QPA_PLATFORM=offscreen DWU_TOP=dwu_q256 DWU_BUILD=$(abspath build/dwu_q256) DWU_STAGE=route \
	    DWU_IMAGE=$(abspath build/dwu_q256)/route/dwu_q256.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > build/dwu_q256/route/image.log 2>&1
	convert build/dwu_q256/route/dwu_q256.png -resize 70% -colors 16 doc/images/dwu_q256_routed.png
	$(MAKE) --no-print-directory build/dwu_q256_1g2/repair/done LEVEL=dwu_q256_1g2
	QT_QPA_PLATFORM=offscreen DWU_TOP=dwu_q256 DWU_BUILD=$(abspath build/dwu_q256_1g2) DWU_STAGE=repair \
	    DWU_IMAGE=$(abspath build/dwu_q256_1g2)/repair/dwu_q256.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > build/dwu_q256_1g2/repair/image.log 2>&1
	convert build/dwu_q256_1g2/repair/dwu_q256.png -resize 70% -colors 16 doc/images/dwu_q256_1g2_routed.png
	$(MAKE) --no-print-directory build/dwu_q256_lp/repair/done LEVEL=dwu_q256_lp
	QT_QPA_PLATFORM=offscreen DWU_TOP=dwu_q256 DWU_BUILD=$(abspath build/dwu_q256_lp) DWU_STAGE=repair \
	    DWU_IMAGE=$(abspath build/dwu_q256_lp)/repair/dwu_q256.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > build/dwu_q256_lp/repair/image.log 2>&1
	convert build/dwu_q256_lp/repair/dwu_q256.png -resize 70% -colors 16 doc/images/dwu_q256_lp_routed.png
	$(MAKE) --no-print-directory build/dwu_q256_compact/repair/done LEVEL=dwu_q256_compact
	QT_QPA_PLATFORM=offscreen DWU_TOP=dwu_q256_compact DWU_BUILD=$(abspath build/dwu_q256_compact) DWU_STAGE=repair \
	    DWU_IMAGE=$(abspath build/dwu_q256_compact)/repair/dwu_q256_compact.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > build/dwu_q256_compact/repair/image.log 2>&1
	convert build/dwu_q256_compact/repair/dwu_q256_compact.png -resize 70% -colors 16 doc/images/dwu_q256_compact_routed.png
	$(MAKE) --no-print-directory build/dwu_q256_3buf/repair/done LEVEL=dwu_q256_3buf
	QT_QPA_PLATFORM=offscreen DWU_TOP=dwu_q256_3buf DWU_BUILD=$(abspath build/dwu_q256_3buf) DWU_STAGE=repair \
	    DWU_IMAGE=$(abspath build/dwu_q256_3buf)/repair/dwu_q256_3buf.png \
	    openroad -no_init -no_splash -exit flow/image.tcl > build/dwu_q256_3buf/repair/image.log 2>&1
	convert build/dwu_q256_3buf/repair/dwu_q256_3buf.png -resize 70% -colors 16 doc/images/dwu_q256_3buf_routed.png

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------- scan and reset simulation

# The scan shift test runs on the netlist of a layout stage, the final one
# unless STAGE names another. Each simulation must end with its PASS line,
# and each bad case with its FAIL line and a non-zero exit.
STAGE       ?= finish
SCAN_DIR     = $(LEVEL_BUILD)/scan_test/$(STAGE)
CHAIN_LIST  := $(or $(START),$(BUILD))/scan_stitch/chains.txt
RESET_DIR   := $(LEVEL_BUILD)/reset_test
RESET_LEVEL := $(SIM_LEVEL) $(if $(filter DWU_TOP=%,$(SIM_LEVEL)),,DWU_TOP=$(TOP))
SIM_CELLS   := $(BUILD)/sim_cells/cells.v
SIM_MODELS  := $(wildcard rtl/macro/*.v)

.PHONY: scan-test scan-test-bad reset-test reset-test-bad reset-test-routed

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
	python3 tests/scan/scan_bench.py $(2) $(CHAIN_LIST) $(1) $(TOP) > $(1)/bench.log || { cat $(1)/bench.log; exit 1; }
	@tail -1 $(1)/bench.log
	printf '%s\n' $(call SIM_DEFINES,$(SIM_LEVEL)) $(abspath $(SIM_CELLS) $(SIM_MODELS) $(2) $(1)/scan_tb.sv) > $(1)/files.f
endef

scan-test: $(LEVEL_BUILD)/$(STAGE)/done $(SIM_CELLS) $(CHAIN_LIST)
	$(call scan_netlist)
	$(call scan_bench,$(SCAN_DIR),$(SCAN_DIR)/$(TOP).v)
	$(call expect_pass,scan-test $(STAGE),$(SCAN_DIR)/sim.log,$(call SIM_GATES,$(SCAN_DIR)/files.f,scan_tb,1))

# One copy of the netlist has a chain cut, the other two flops of a chain exchanged.
scan-test-bad: $(LEVEL_BUILD)/$(STAGE)/done $(SIM_CELLS) $(CHAIN_LIST)
	$(call scan_netlist)
	@mkdir -p $(SCAN_DIR)/cut $(SCAN_DIR)/reorder
	python3 tests/cases/scan_bad.py cut $(SCAN_DIR)/$(TOP).v $(CHAIN_LIST) $(SCAN_DIR)/cut/$(TOP).v
	$(call scan_bench,$(SCAN_DIR)/cut,$(SCAN_DIR)/cut/$(TOP).v)
	$(call expect_fail,scan-test $(STAGE) cut chain,$(SCAN_DIR)/cut/sim.log,$(call SIM_GATES,$(SCAN_DIR)/cut/files.f,scan_tb,1))
	python3 tests/cases/scan_bad.py reorder $(SCAN_DIR)/$(TOP).v $(CHAIN_LIST) $(SCAN_DIR)/reorder/$(TOP).v
	$(call scan_bench,$(SCAN_DIR)/reorder,$(SCAN_DIR)/reorder/$(TOP).v)
	$(call expect_fail,scan-test $(STAGE) reordered chain,$(SCAN_DIR)/reorder/sim.log,$(call SIM_GATES,$(SCAN_DIR)/reorder/files.f,scan_tb,1))

# The RTL runs with the macro models, the synthesized netlist also with the
# kit's cell models. At the ECO levels the routed ECO netlist runs instead.
define reset_layout
	@mkdir -p $(RESET_DIR)/layout
	$(call LAYOUT_NETLIST,finish,$(RESET_DIR)/layout/$(TOP).v,$(RESET_DIR)/layout/netlist.log) || \
	    { tail -5 $(RESET_DIR)/layout/netlist.log; exit 1; }
	printf '%s\n' $(call SIM_DEFINES,$(RESET_LEVEL)) $(abspath $(SIM_CELLS) $(SIM_MODELS) $(RESET_DIR)/layout/$(TOP).v tests/reset/reset_tb.sv) \
	    > $(RESET_DIR)/layout/files.f
	$(call expect_pass,reset-test $(1),$(RESET_DIR)/layout/sim.log,$(call SIM_GATES,$(RESET_DIR)/layout/files.f,reset_tb,1))
endef

ifneq ($(filter dwu_eco dwu_q256_eco,$(LEVEL)),)
reset-test: $(SIM_CELLS) $(FINAL)/done
	$(call reset_layout,ECO netlist)
else
reset-test: $(SIM_CELLS) $(SYNTH_DIR)/done
	@mkdir -p $(RESET_DIR)/rtl $(RESET_DIR)/synth
	printf '%s\n' $(addprefix +incdir+,$(abspath $(RTL_INCLUDES))) $(call SIM_DEFINES,$(RESET_LEVEL)) \
	    $(abspath $(SYNTH_FILES) $(SIM_MODELS) tests/reset/reset_tb.sv) > $(RESET_DIR)/rtl/files.f
	$(call expect_pass,reset-test rtl,$(RESET_DIR)/rtl/sim.log,$(call SIM_RTL,$(RESET_DIR)/rtl/files.f,reset_tb,1))
	printf '%s\n' $(call SIM_DEFINES,$(RESET_LEVEL)) $(abspath $(SIM_CELLS) $(SIM_MODELS) $(SYNTH_DIR)/$(TOP).v tests/reset/reset_tb.sv) \
	    > $(RESET_DIR)/synth/files.f
	$(call expect_pass,reset-test synthesized netlist,$(RESET_DIR)/synth/sim.log,$(call SIM_GATES,$(RESET_DIR)/synth/files.f,reset_tb,1))
endif

# The derivative's routed netlist runs as its own check, since CI builds no
# routed database.
reset-test-routed: $(SIM_CELLS) $(FINAL)/done
	$(call reset_layout,routed netlist)

# The configuration registers lose their reset in a copy of their RTL.
reset-test-bad:
	@mkdir -p $(RESET_DIR)/bad
	python3 tests/cases/reset_bad.py $(filter %rtl/dwu_config.sv,$(SYNTH_FILES)) $(RESET_DIR)/bad/dwu_config.sv
	printf '%s\n' $(addprefix +incdir+,$(abspath $(RTL_INCLUDES))) $(call SIM_DEFINES,$(RESET_LEVEL)) \
	    $(abspath $(patsubst %rtl/dwu_config.sv,$(RESET_DIR)/bad/dwu_config.sv,$(SYNTH_FILES)) $(SIM_MODELS) tests/reset/reset_tb.sv) \
	    > $(RESET_DIR)/bad/files.f
	$(call expect_fail,reset-test without a configuration reset,$(RESET_DIR)/bad/sim.log,$(call SIM_RTL,$(RESET_DIR)/bad/files.f,reset_tb,1))

# ---------------------------------------------------------------------- hand-off views

# Each level's views are written from its finished database into one folder,
# and the stamps, logs and arc reports of their runs into another beside it.
# The ECO's and the derivative's parasitics are extracted with the kit
# update's scaled rules. The frozen block and its ECO are checked together,
# since the ECO must keep the frozen boundary, and the derivative alone.
HANDOFF_CORNERS   := SS TT FF
MODEL_SDC         := $(BUILD)/handoff_run/$(TOP)_model.sdc
PLATFORM_DIR       := $(FLOW_HOME)/platforms/asap7

LEVEL_BUILD_dwu      = $(BUILD)
LEVEL_BUILD_dwu_eco  = $(BUILD_ECO)
LEVEL_BUILD_dwu_q256 = $(BUILD)
LEVEL_BUILD_dwu_q256_eco = $(BUILD)
LAYER_RC_dwu         = $(PLATFORM_DIR)/setRC.tcl
LAYER_RC_dwu_eco     = $(KIT_UPDATE)/set_rc.tcl
LAYER_RC_dwu_q256    = $(KIT_UPDATE)/set_rc.tcl
RC_RULES_dwu         = $(PLATFORM_DIR)/rcx_patterns.rules
RC_RULES_dwu_eco     = $(KIT_UPDATE)/rcx_patterns.rules
RC_RULES_dwu_q256    = $(KIT_UPDATE)/rcx_patterns.rules
LAYER_RC_dwu_q256_eco = $(KIT_UPDATE)/set_rc.tcl
RC_RULES_dwu_q256_eco = $(KIT_UPDATE)/rcx_patterns.rules
LEVEL_BUILD_dwu_q256_1g2 = $(BUILD)
LAYER_RC_dwu_q256_1g2 = $(KIT_UPDATE)/set_rc.tcl
RC_RULES_dwu_q256_1g2 = $(KIT_UPDATE)/rcx_patterns.rules
LEVEL_BUILD_dwu_q256_lp = $(BUILD)
LAYER_RC_dwu_q256_lp  = $(KIT_UPDATE)/set_rc.tcl
RC_RULES_dwu_q256_lp  = $(KIT_UPDATE)/rcx_patterns.rules
LEVEL_BUILD_dwu_q256_compact = $(BUILD)
LAYER_RC_dwu_q256_compact  = $(KIT_UPDATE)/set_rc.tcl
RC_RULES_dwu_q256_compact  = $(KIT_UPDATE)/rcx_patterns.rules
LEVEL_BUILD_dwu_q256_3buf  = $(BUILD)
LAYER_RC_dwu_q256_3buf     = $(KIT_UPDATE)/set_rc.tcl
RC_RULES_dwu_q256_3buf     = $(KIT_UPDATE)/rcx_patterns.rules

handoff_views = $(LEVEL_BUILD_$(1))/handoff
handoff_runs  = $(LEVEL_BUILD_$(1))/handoff_run

# The bad cases take the SS and FF corners only. A fault against the frozen
# boundary needs the ECO beside the frozen block.
ifeq ($(TOP),dwu)
HANDOFF_LEVELS := dwu dwu_eco
HANDOFF_FAULTS := lef-pin pin-positions liberty-pin fast-view spef-net model-sdc \
                  eco-pin-moved eco-liberty-direction eco-bus-width arc-off pin-file-row
else
HANDOFF_LEVELS := $(LEVEL)
HANDOFF_FAULTS := lef-pin pin-positions liberty-pin fast-view spef-net model-sdc pin-file-row
endif
HANDOFF_BAD    := $(BUILD)/handoff_run/bad
handoff_check   = python3 scripts/check_handoff.py --top $(TOP) --model-sdc $(2) --pin-order $(3) --corners $(4) \
                  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(call $(1),$(level)))
good_level      = $(call handoff_views,$(1)) $(call handoff_runs,$(1))
bad_level       = $$bad/$(1)/handoff $$bad/$(1)/handoff_run

.PHONY: handoff handoff-check $(addprefix handoff-,$(HANDOFF_LEVELS))

# The timing models read the functional SDC without its input driver, because
# they would count that driver's delay into every arc.
$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell" >&2; exit 1; }

# $(1) level
define handoff_level
$(call handoff_runs,$(1))/views.sha256: $(LEVEL_BUILD_$(1))/finish/done $(LAYOUT_SHARED) flow/handoff.tcl FORCE
	$$(call stamp,$$(call LAYOUT_HANDOFF,$(1),$(LEVEL_BUILD_$(1)),$(call handoff_runs,$(1))/views.log) $$(LAYOUT_VERSION))

$(call handoff_runs,$(1))/views.done: $(call handoff_runs,$(1))/views.sha256
	$$(call LAYOUT_HANDOFF,$(1),$(LEVEL_BUILD_$(1)),$(call handoff_runs,$(1))/views.log) || \
	    { tail -20 $(call handoff_runs,$(1))/views.log; exit 1; }
	$$(call record,$(addprefix $(call handoff_views,$(1))/$(TOP),.lef .v _pins.txt))

$(call handoff_views,$(1))/$(TOP).gds: $(LEVEL_BUILD_$(1))/finish/done
	@mkdir -p $$(@D)
	cp $(LEVEL_BUILD_$(1))/finish/$(TOP).gds $$@

$(call handoff_views,$(1))/$(TOP)_func.sdc: $(FUNC_SDC)
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_views,$(1))/$(TOP)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $$(@D)
	cp $$< $$@

handoff-$(1): $(call handoff_runs,$(1))/views.done $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_runs,$(1))/$(corner).done) \
              $(addprefix $(call handoff_views,$(1))/$(TOP),.gds _func.sdc _shift.sdc)
	@ls $(call handoff_views,$(1))
endef

# Each corner runs in a session of its own. $(1) level, $(2) corner
define timing_view
$(call handoff_runs,$(1))/$(2).sha256: $(LEVEL_BUILD_$(1))/finish/done $(LAYOUT_SHARED) flow/timing_view.tcl $(MODEL_SDC) \
                                       $(LAYER_RC_$(1)) $(RC_RULES_$(1)) FORCE
	$$(call stamp,$$(call LAYOUT_TIMING_VIEW,$(1),$(LEVEL_BUILD_$(1)),$(2),$(MODEL_SDC),$(LAYER_RC_$(1)),$(RC_RULES_$(1)),$(call handoff_runs,$(1))/$(2).log) $$(LAYOUT_VERSION))

$(call handoff_runs,$(1))/$(2).done: $(call handoff_runs,$(1))/$(2).sha256
	$$(call LAYOUT_TIMING_VIEW,$(1),$(LEVEL_BUILD_$(1)),$(2),$(MODEL_SDC),$(LAYER_RC_$(1)),$(RC_RULES_$(1)),$(call handoff_runs,$(1))/$(2).log) || \
	    { tail -20 $(call handoff_runs,$(1))/$(2).log; exit 1; }
	$$(call record,$(call handoff_views,$(1))/$(TOP)_$(2).lib $(call handoff_views,$(1))/$(TOP)_$(2).spef $(call handoff_runs,$(1))/arcs_$(2).txt)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view,$(level),$(corner)))))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# At the default level, the hand-off targets and all take in the derivative
# and its ECO.
ifeq ($(LEVEL),dwu)
.PHONY: all-dwu_q256 handoff-level-dwu_q256 handoff-check-level-dwu_q256 \
        all-dwu_q256_eco handoff-level-dwu_q256_eco handoff-check-level-dwu_q256_eco \
        all-dwu_q256_1g2 handoff-level-dwu_q256_1g2 handoff-check-level-dwu_q256_1g2 \
        all-dwu_q256_lp handoff-level-dwu_q256_lp handoff-check-level-dwu_q256_lp \
        all-dwu_q256_compact handoff-level-dwu_q256_compact handoff-check-level-dwu_q256_compact \
        all-dwu_q256_3buf handoff-level-dwu_q256_3buf handoff-check-level-dwu_q256_3buf
all: all-dwu_q256 all-dwu_q256_eco all-dwu_q256_1g2 all-dwu_q256_lp all-dwu_q256_compact all-dwu_q256_3buf
handoff: handoff-level-dwu_q256 handoff-level-dwu_q256_eco handoff-level-dwu_q256_1g2 handoff-level-dwu_q256_lp \
         handoff-level-dwu_q256_compact handoff-level-dwu_q256_3buf
handoff-check: handoff-check-level-dwu_q256 handoff-check-level-dwu_q256_eco handoff-check-level-dwu_q256_1g2 \
               handoff-check-level-dwu_q256_lp handoff-check-level-dwu_q256_compact handoff-check-level-dwu_q256_3buf

# The derivative's sub-make starts after the kit update, which both read, and
# its equivalence checks after its hand-off, so that no two sub-makes build
# the same file. Its ECO follows it.
all-dwu_q256: handoff-level-dwu_q256
	$(MAKE) --no-print-directory equiv equiv-place LEVEL=dwu_q256

handoff-level-dwu_q256: kit-update
	$(MAKE) --no-print-directory handoff LEVEL=dwu_q256

handoff-check-level-dwu_q256: handoff-level-dwu_q256
	$(MAKE) --no-print-directory handoff-check LEVEL=dwu_q256

all-dwu_q256_eco: handoff-level-dwu_q256_eco
	$(MAKE) --no-print-directory eco-compare LEVEL=dwu_q256_eco

handoff-level-dwu_q256_eco: all-dwu_q256
	$(MAKE) --no-print-directory handoff LEVEL=dwu_q256_eco

handoff-check-level-dwu_q256_eco: handoff-level-dwu_q256_eco handoff-check-level-dwu_q256
	$(MAKE) --no-print-directory handoff-check LEVEL=dwu_q256_eco

# The speed grade follows the derivative's ECO, and its pin check reads the
# derivative's finished database.
all-dwu_q256_1g2: handoff-level-dwu_q256_1g2
	$(MAKE) --no-print-directory equiv equiv-place LEVEL=dwu_q256_1g2

handoff-level-dwu_q256_1g2: all-dwu_q256_eco
	$(MAKE) --no-print-directory handoff LEVEL=dwu_q256_1g2

handoff-check-level-dwu_q256_1g2: handoff-level-dwu_q256_1g2 handoff-check-level-dwu_q256_eco
	$(MAKE) --no-print-directory handoff-check LEVEL=dwu_q256_1g2

# The low-power level follows the speed grade, and its pin check reads the
# derivative's finished database.
all-dwu_q256_lp: handoff-level-dwu_q256_lp
	$(MAKE) --no-print-directory equiv equiv-place LEVEL=dwu_q256_lp

handoff-level-dwu_q256_lp: all-dwu_q256_1g2
	$(MAKE) --no-print-directory handoff LEVEL=dwu_q256_lp

handoff-check-level-dwu_q256_lp: handoff-level-dwu_q256_lp handoff-check-level-dwu_q256_1g2
	$(MAKE) --no-print-directory handoff-check LEVEL=dwu_q256_lp

# The compact level follows the low-power level, and its pin check reads
# the derivative's finished database.
all-dwu_q256_compact: handoff-level-dwu_q256_compact
	$(MAKE) --no-print-directory equiv equiv-place LEVEL=dwu_q256_compact

handoff-level-dwu_q256_compact: all-dwu_q256_lp
	$(MAKE) --no-print-directory handoff LEVEL=dwu_q256_compact

handoff-check-level-dwu_q256_compact: handoff-level-dwu_q256_compact handoff-check-level-dwu_q256_lp
	$(MAKE) --no-print-directory handoff-check LEVEL=dwu_q256_compact

# The three-buffer level follows the compact level.
all-dwu_q256_3buf: handoff-level-dwu_q256_3buf
	$(MAKE) --no-print-directory equiv equiv-place LEVEL=dwu_q256_3buf

handoff-level-dwu_q256_3buf: all-dwu_q256_compact
	$(MAKE) --no-print-directory handoff LEVEL=dwu_q256_3buf

handoff-check-level-dwu_q256_3buf: handoff-level-dwu_q256_3buf handoff-check-level-dwu_q256_compact
	$(MAKE) --no-print-directory handoff-check LEVEL=dwu_q256_3buf
endif

# The views must agree within each level and between the levels, and the check
# must fail on each planted fault with the view that holds it.
handoff-check: handoff
	$(call handoff_check,good_level,$(MODEL_SDC),$(PIN_ORDER),$(HANDOFF_CORNERS))
	@for fault in $(HANDOFF_FAULTS); do \
	    bad=$(HANDOFF_BAD)/$$fault; \
	    view=$$(python3 tests/cases/handoff_bad.py $$fault $$bad $(MODEL_SDC) $(PIN_ORDER) $(TOP) \
	              $(foreach level,$(HANDOFF_LEVELS),$(level) $(call good_level,$(level)))) || exit 1; \
	    $(call handoff_check,bad_level,$$bad/model.sdc,$$bad/pins.txt,SS FF) > $$bad.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "FAIL $$view:" $$bad.log; then echo "handoff-check $$fault: failed as it must"; \
	    else echo "handoff-check $$fault: did not fail in $$view, exit $$status, see $$bad.log" >&2; exit 1; fi; \
	done
