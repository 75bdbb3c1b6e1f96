# ----------------------------------------------------------------------
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------

# ---------------------------------------------------------------------- versions

# Each stage stamp holds the version of its tool, so a new release redoes the stage.
SYNTH_VERSION  = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr --version)
EQUIV_VERSION  = $(shell eqcheck --version)

# ---------------------------------------------------------------------- kit

KIT_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY  = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard \
                    $(KIT_LIBRARIES)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBERTY = $(KIT_LIBRARIES)/fakeram7_128x64.lib $(KIT_LIBRARIES)/fakeregfile_128x64.lib

# ---------------------------------------------------------------------- synthesis

SYNTH_SCRIPTS = tools/synth.tcl
SYNTH_THREADS = 4

# A level on the updated kit adds the withdrawn cells and the scaled layer RC, and a
# level may add defines. Each is left out where it is empty, so the released command
# line stays as it was.
SYNTH_LEVEL = $(strip $(if $(RTL_DEFINES),RTL_DEFINES="$(RTL_DEFINES)") \
                     $(if $(WITHDRAWN_CELLS),WITHDRAWN_CELLS=$(WITHDRAWN_CELLS)) \
                     $(if $(LAYER_RC),LAYER_RC=$(LAYER_RC)) \
                     $(if $(SYNTH_MARGIN_SDC),SYNTH_MARGIN_SDC=$(SYNTH_MARGIN_SDC)))

# $(1) stage folder
SYNTH = DESIGN_TOP=$(TOP) STAGE_DIR=$(1) THREADS=$(SYNTH_THREADS) \
        RTL_FILES="$(SYNTH_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" FUNC_SDC=$(FUNC_SDC) \
        $(if $(SYNTH_LEVEL),$(SYNTH_LEVEL) )gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# ---------------------------------------------------------------------- equivalence

EQUIV_SCRIPTS = tools/eqcheck/job.sh tools/eqcheck/netlist.tcl
EQUIV_THREADS = 4
EQUIV_WALL_S  = 3600

# $(1) real folder of the check, $(2) netlist, $(3) hint folder of its synthesis,
# and for the reference $(2) the outputs that the netlist lacks
EQUIV_REF = gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) \
            $(addprefix -I ,$(RTL_INCLUDES))$(foreach define,$(RTL_DEFINES), -D $(define)) $(addprefix --remove-port ,$(2)) --findings $(1)/in/ref.findings \
            -o $(1)/in/ref.v $(SYNTH_FILES) > $(1)/ref.log 2>&1
EQUIV_JOB = tools/eqcheck/job.sh $(1) $(TOP) "$(EQUIV_CLOCKS)" $(EQUIV_THREADS) $(EQUIV_WALL_S) \
            $(CELL_LIBERTY) $(MACRO_LIBERTY)
EQUIV_RESULT = eqcheck.out
EQUIV = $(EQUIV_JOB) && cp $(2) $(1)/in/netlist.v && rm -rf $(1)/in/stages && cp -r $(3) $(1)/in/stages && \
        cd $(1) && eqcheck --config job.yaml > $(EQUIV_RESULT) 2>&1

# Two netlists compared register by register from the first frame, with
# registers paired by name, once with the declared registers cut and once
# for each of them. $(1) real folder, $(2) start and $(3) reference
# netlist, $(4) declared registers
EQUIV_COMPARE_SCRIPT = tools/eqcheck/compare.sh
EQUIV_COMPARE = $(EQUIV_COMPARE_SCRIPT) $(1) $(abspath $(2)) $(abspath $(3)) $(abspath $(4)) $(TOP) "$(EQUIV_CLOCKS)" \
                $(EQUIV_THREADS) $(EQUIV_WALL_S) $(CELL_LIBERTY) $(MACRO_LIBERTY)

# $(1) stage database, $(2) netlist, $(3) log
EQUIV_NETLIST = EQUIV_STAGE_DB=$(1) EQUIV_NETLIST=$(2) \
                laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS) -log $(3) tools/eqcheck/netlist.tcl > /dev/null

# ---------------------------------------------------------------------- layout

# $(1) build folder of the level, $(2) script, $(3) log
LAYOUT_THREADS = 8
LAYOUT_IN = $(if $(LAYOUT_LEVEL),$(LAYOUT_LEVEL) )DWU_NETLIST=$(NETLIST) DWU_SDC=$(FUNC_SDC) DWU_SHIFT_SDC=$(SHIFT_SDC) DWU_BUILD=$(abspath $(1)) \
            laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS) -log $(3) $(2) > /dev/null

# $(1) stage script, $(2) log
LAYOUT = $(call LAYOUT_IN,$(BUILD),$(1),$(2))

# ---------------------------------------------------------------------- simulation

# $(1) file list, $(2) top, $(3) seed
SIM = poppy sim -f $(1) --top $(2) --seed $(3)

# ---------------------------------------------------------------------- targets

.PHONY: eqcheck eqcheck-place
eqcheck: equiv
eqcheck-place: equiv-place

# ---------------------------------------------------------------------- scan and reset simulation

SIM_THREADS = 4

# $(1) file list, $(2) top, $(3) seed. A netlist runs on the kit's cell models
# with their specify blocks left out, so every cell is zero-delay.
SIM_RTL   = poppy sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)
SIM_GATES = poppy sim --threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) --seed $(3)

# $(1) file list, $(2) top, $(3) seed, $(4) timescale, $(5) plusargs. The
# testbench starts its registers at zero, as in its two-state runs, because
# the store's checks sample flops that have no reset.
SIM_BENCH = poppy sim --threads $(SIM_THREADS) --timescale $(4) --x-initial 0 -f $(1) --top $(2) --seed $(3) $(5)

# Plusarg that adds unpacked arrays to a value-change dump, whose elements
# are registers of the netlist
SIM_DUMP_ARRAYS = +vcd_arrays

# Lines of a file list that define the level's macros
SIM_DEFINES = $(addprefix +define+,$(1))

# $(1) stage, $(2) netlist, $(3) log
LAYOUT_NETLIST = DWU_STAGE=$(1) DWU_NETLIST_OUT=$(abspath $(2)) $(call LAYOUT_IN,$(LEVEL_BUILD),flow/netlist.tcl,$(3))

# ---------------------------------------------------------------------- hand-off views

# $(1) level, $(2) level folder, $(3) log
LAYOUT_HANDOFF = DWU_LEVEL=$(1) DWU_LEVEL_DIR=$(abspath $(2)) $(call LAYOUT,flow/handoff.tcl,$(3))

# $(1) level, $(2) level folder, $(3) corner, $(4) model SDC, $(5) layer RC script,
# $(6) extraction rules, $(7) log
LAYOUT_TIMING_VIEW = DWU_LEVEL=$(1) DWU_LEVEL_DIR=$(abspath $(2)) DWU_CORNER=$(3) DWU_MODEL_SDC=$(abspath $(4)) \
                     DWU_LAYER_RC=$(abspath $(5)) DWU_EXTRACTION_RULES=$(abspath $(6)) \
                     $(call LAYOUT,flow/timing_view.tcl,$(7))
