# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS ?= 4

tools-present:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff openroad sta verilator; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "missing kit: asap7 under FLOW_HOME"; exit 1; }

# LIBRARIES
# Slow corner, as synthesis and the equivalence check read it. The LVT flop
# library comes first, because it sets the units (ps, fF), and it is the only
# sequential one. The macros' views are in ns and come last.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LOGIC_VTS := LVT RVT SLVT
MACROS := fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
SLOW_LIBS := $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,$(LOGIC_VTS),$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(MACROS:%=$(ASAP7_LIB)/%.lib)

# SYNTHESIS
# RTL_<level>, UNITS_<level> and BOXES_<level> come from the Makefile: the
# level's sources, the modules whose cells are counted apart, and the hardened
# blocks that stay instances.
SYNTH_SCRIPT := tools/synth.tcl

# The partition infers clock gates for its register banks and is built at the
# highest effort; the top is built as in release 1.1.
GATING_smon_antenna := on
GATING_chios_smon := off
EFFORT_smon_antenna := max
EFFORT_chios_smon := medium

# GATING_<level> (on or off) and EFFORT_<level> are set above. With
# gating on, each pass is followed by the census of the netlist, whose gate
# check adds the registers of every bank whose enable comes from a port or
# passes more than one gate to no_gate.txt; the next pass keeps their hold
# multiplexers. The netlist stands once the check passes, in at most 3 passes.
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) top $* out $(@D) threads $(THREADS) libs "$(SLOW_LIBS)" \
  rtl "$(SYNTH_RTL)" units "$(UNITS_$*)" boxes "$(BOXES_$*)" \
  sdc "constraints/$*_func.sdc constraints/$*_drivers.sdc" \
  gating $(GATING_$*) effort $(EFFORT_$*) no_gate $(@D)/no_gate.txt

define synthesize
rm -rf $(@D)
mkdir -p $(@D)
for pass in 1 2 3 stop; do \
  if [ $$pass = stop ]; then echo "synthesis: gate check still fails after 3 passes"; exit 1; fi; \
  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }; \
  [ "$(GATING_$*)" = on ] || break; \
  python3 scripts/netlist_census.py --netlist $(@D)/synth.v $(SLOW_LIBS:%=--lib %) \
    --json $(@D)/census.json --gates $(@D)/gates.tsv --check-gates \
    --no-gate-out $(@D)/no_gate.txt > $(@D)/census-pass$$pass.txt; \
  status=$$?; grep -v "^FAIL gate" $(@D)/census-pass$$pass.txt; \
  [ $$status = 0 ] && break; \
  [ $$status = 3 ] || exit 1; \
  echo "synthesis pass $$pass: banks above keep their hold multiplexers in the next pass"; \
done
grep -E "FLOW-04[026]|SDC-00|SEQ-011|SLVT share|clock gating" $(@D)/synth.log || true
endef

build/synth/%/synth.v: SYNTH_RTL = $(RTL_$*)
build/synth/%/synth.v: build/stamps/synth-%.md5
	$(synthesize)

# EQUIVALENCE
# The synthesized netlist against the RTL. The pass file is written only when
# the checker exits with 0.
build/equivalence/%/pass: build/stamps/equivalence-%.md5
	python3 tools/equivalence.py --top $* --netlist build/synth/$*/synth.v --stages build/synth/$*/hints \
	  --job tools/jobs/$*.yaml --run build/equivalence/$* --threads $(THREADS) \
	  $(SLOW_LIBS:%=--lib %) $(BOXES_$*:%=--blackbox %) $(RTL_$*)
	touch $@

# The placed partition against the RTL, with scan held off.
build/equivalence/%-placed/pass: build/stamps/equivalence-%-placed.md5
	python3 tools/equivalence.py --top $* --netlist build/phys/$*/4_place.v --stages build/synth/$*/hints --tie-open-scan-inputs \
	  --job tools/jobs/$*.yaml --run build/equivalence/$*-placed --threads $(THREADS) \
	  $(SLOW_LIBS:%=--lib %) $(BOXES_$*:%=--blackbox %) $(RTL_$*)
	touch $@

# The routed partition against the RTL, with scan held off and the scan
# outputs left out of both. The search starts from the synthesis hints of the
# netlist's own synthesis. Where it ends with no answer (exit 2), it runs again
# without them, since each way has found no relation where the other proved
# the netlist equal (tools/README.rst). Exit 1, a difference, fails at once.
EQUIV_ROUTED = python3 tools/equivalence.py --top $* --netlist build/$*/final.v --remove-port scan_out \
  --job tools/jobs/$*_routed.yaml --threads $(THREADS) $(SLOW_LIBS:%=--lib %) $(BOXES_$*:%=--blackbox %)

build/equivalence/%-routed/pass: build/stamps/equivalence-%-routed.md5
	rm -rf build/equivalence/$*-routed-unguided
	$(EQUIV_ROUTED) --stages build/synth/$*/hints --run build/equivalence/$*-routed $(RTL_$*); \
	status=$$?; \
	if [ $$status = 2 ]; then \
	  echo "equivalence: no answer with the synthesis hints; the search runs again without them"; \
	  $(EQUIV_ROUTED) --run build/equivalence/$*-routed-unguided $(RTL_$*); \
	  status=$$?; \
	fi; \
	exit $$status
	touch $@

# PLACE AND ROUTE
# run_stage,LEVEL,STAGE runs flow/LEVEL/STAGE.tcl from the project's root; the
# script writes its database and DEF under build/phys/LEVEL/.
PNR_SCRIPT = $(PNR) -threads $(THREADS) -no_splash -exit

define run_stage
mkdir -p build/phys/logs
$(PNR_SCRIPT) -log build/phys/logs/$(1)-$(2).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
  || { tail -n 40 build/phys/logs/$(1)-$(2).log; exit 1; }
endef

# SIMULATION
# SIM_FILES_<bench> and SIM_ARGS_<bench> come from the Makefile. A bench
# passes when the simulator exits with 0.
SIM_RUN = $(SIM) sim --threads $(THREADS) --error-exit 1

# One run of a self-checking bench of the project's own checks, from power-up
# X in four states. The scripts fill in {files}, {top} and {seed}.
SIM_CHECK = $(SIM) sim --threads $(THREADS) --error-exit 1 -nospecify -f {files} --top {top} --seed {seed}

build/sim/%.log: $(wildcard rtl/*/*.sv tb/*.sv model/*.sv)
	mkdir -p $(@D)
	$(SIM_RUN) $(SIM_FILES_$*) --top $* $(SIM_ARGS_$*) > $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	mv $@.part $@

# OWN CHECKS
# The open timer and the extractor run a Tcl file given last, with their
# settings in the environment.
STA_RUN = sta -no_init -no_splash -threads $(THREADS) -exit
EXTRACT_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

# One run of a bench with the activity of one instance recorded as SAIF from
# a time on. The scripts fill in {files}, {top}, {seed}, {activity}, {scope}
# (the instance, with dots between levels) and {from_ps}.
SIM_ACTIVITY = $(SIM) sim --threads $(THREADS) --error-exit 1 -nospecify --timescale 1ns/1ps -f {files} --top {top} \
  --seed {seed} --activity {activity} --activity-scope {scope} --activity-from {from_ps}
