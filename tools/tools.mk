# Command lines of synthesis, layout, simulation and equivalence

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_LIB)/asap7sc7p5t_, \
	SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))

# $(call synthesize,TOP,OUT,FILES,SDC,KEPT_MODULES)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_KEEP="$(5)" \
	SIGNOFF_MODE=flow gatesyn tools/synth.tcl > $(2)/synth.log 2>&1

# $(call layout,SCRIPT,LOG)
layout = LAYOUT_TOOL_OPTIONS=tools/layout_options.tcl laypnr -threads 8 -no_splash -exit -log $(2) $(1) > /dev/null

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# $(call simulate_gates,FILE_LIST,TOP,SEED): a netlist with the kit's cell models, without delays
simulate_gates = poppy sim -f $(1) --top $(2) --seed $(3) -nospecify

# Equivalence of a placed netlist with its RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with everything in in/. The reference and the netlist
# both leave out the scan outputs, and scan_enable is held low.

# $(call reference,TOP,DIR,FILES)
reference = gatesyn ref --top $(1) --lib $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	--remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(3) > $(2)/ref.log 2>&1

# $(call equivalence_job,TOP,CLOCK,DIR)
equivalence_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['$(2)']" \
	"constants: {scan_enable: 0}" \
	"hints: ['in/stages']" \
	"budget_wall_s: 1200" \
	"threads: 8" > $(3)/job.yaml

# $(call equivalence,DIR)
equivalence = cd "$$(realpath $(1))" && eqcheck --config job.yaml > eq.log 2>&1

comma := ,
