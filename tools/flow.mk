# Tool commands of the flow. The Makefile at the root calls these by name.

PNR_EXE := /usr/local/bin/laypnr
OPEN_ROAD := openroad

# synthesis: netlist, stages for the equivalence check, and reports in $(1)
define run_synthesis
	mkdir -p $(1)
	PLATFORM_DIR=$(abspath $(PLATFORM7)) SYNTH_DIR=$(abspath $(1)) SYNTH_THREADS=$(THREADS) \
	RTL_FILES="$(abspath $(RTL))" SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_UNITS="$(UNITS)" \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(1)/synth.log || true
endef

# place and route: the flow's own make, with the router's binary as its tool
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS="$(DONT_USE)"

# a layout script in the router's own session: $(1) script, $(2) log
define run_layout_script
	$(PNR_EXE) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# the same in OpenROAD, for pictures and checks on a DEF
define run_open_script
	QT_QPA_PLATFORM=offscreen $(OPEN_ROAD) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# libraries for the equivalence check, as words and as a list for the job file
EQUIVALENCE_JOB := tools/eqcheck.yaml
comma := ,
EQ_LIBS = "$(abspath $(SLOW_LIBS))"
EQ_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(abspath $(SLOW_LIBS)),'$(lib)'))

# equivalence of the placed netlist and the RTL, in $(1)
# The reference and the netlist both lose scan_out, which the RTL ties low and
# the chains drive, and scan_en is held low.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top fecd --lib $(EQ_LIBS) --remove-port scan_out -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(PLACED_V) > $(1)/in/net.v
	sed -e 's|@LIBS@|$(EQ_LIB_LIST)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@STAGES@|in/stages|' \
	  $(EQUIVALENCE_JOB) > $(1)/job.yaml
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; exit $$status
endef
