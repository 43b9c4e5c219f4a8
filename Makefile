SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: handoff bumps tools-present all synth place route equivalence bench unit model-check early floorplan-check check-reset-x check-slvt check-scan-shift mutants ci signoff equivalence-routed clean FORCE

include tools/tools.mk

.DEFAULT_GOAL := all

# SOURCES
RTL_smon_antenna := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/memory/*.sv)) $(sort $(wildcard rtl/antenna/*.sv))
RTL_chios_smon := $(RTL_smon_antenna) $(sort $(wildcard rtl/top/*.sv))
UNITS_smon_antenna := smon_input_stage smon_window smon_fft smon_power_log smon_statistics smon_spectrogram smon_readout smon_control
UNITS_chios_smon :=
BOXES_smon_antenna :=
BOXES_chios_smon := smon_antenna

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates:
# its stamp file is rewritten only when the checksums differ.
.SECONDEXPANSION:
build/stamps/%.md5: FORCE $$(INPUTS_$$*)
	@mkdir -p $(@D)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
INPUTS_synth-smon_antenna := $(SYNTH_SCRIPT) tools/tools.mk scripts/netlist_census.py constraints/smon_antenna_func.sdc constraints/smon_antenna_drivers.sdc $(RTL_smon_antenna)
INPUTS_synth-chios_smon := $(SYNTH_SCRIPT) tools/tools.mk constraints/chios_smon_func.sdc constraints/chios_smon_drivers.sdc $(RTL_chios_smon)

all: place

synth: build/synth/smon_antenna/synth.v build/synth/chios_smon/synth.v

# LAYOUT
# Each stage reads the database of the stage before it. The top reads the
# partition's final abstract and timing views, written from its routed database.
define stage
INPUTS_$(1)-$(2) := flow/$(1)/settings.tcl flow/$(1)/$(2).tcl $(wildcard flow/common/*.tcl) $(3)
build/phys/$(1)/$(4): build/stamps/$(1)-$(2).md5
	$$(call run_stage,$(1),$(2))
endef

$(eval $(call stage,smon_antenna,floorplan,build/synth/smon_antenna/synth.v,1_floorplan.odb))
$(eval $(call stage,smon_antenna,scan_swap,build/phys/smon_antenna/1_floorplan.odb,2_scan.odb))
$(eval $(call stage,smon_antenna,pdn,build/phys/smon_antenna/2_scan.odb,3_pdn.odb))
$(eval $(call stage,smon_antenna,place,build/phys/smon_antenna/3_pdn.odb constraints/smon_antenna_func.sdc constraints/smon_antenna_drivers.sdc,4_place.odb))
$(eval $(call stage,smon_antenna,scan_stitch,build/phys/smon_antenna/4_place.odb,5_stitch.odb))
$(eval $(call stage,smon_antenna,cts,build/phys/smon_antenna/5_stitch.odb constraints/smon_antenna_func.sdc constraints/smon_antenna_drivers.sdc,6_cts.odb))
$(eval $(call stage,smon_antenna,route,build/phys/smon_antenna/6_cts.odb constraints/smon_antenna_func.sdc constraints/smon_antenna_drivers.sdc,7_route.odb))
$(eval $(call stage,chios_smon,floorplan,build/synth/chios_smon/synth.v build/smon_antenna/views/smon_antenna.lef build/smon_antenna/views/smon_antenna_slow.lib,1_floorplan.odb))
$(eval $(call stage,chios_smon,scan_swap,build/phys/chios_smon/1_floorplan.odb,2_scan.odb))
$(eval $(call stage,chios_smon,pdn,build/phys/chios_smon/2_scan.odb,3_pdn.odb))
$(eval $(call stage,chios_smon,place,build/phys/chios_smon/3_pdn.odb constraints/chios_smon_func.sdc constraints/chios_smon_drivers.sdc,4_place.odb))
$(eval $(call stage,chios_smon,scan_stitch,build/phys/chios_smon/4_place.odb build/phys/smon_antenna/5_stitch.odb,5_stitch.odb))
$(eval $(call stage,chios_smon,cts,build/phys/chios_smon/5_stitch.odb build/smon_antenna/views/smon_antenna_fast.lib constraints/chios_smon_func.sdc constraints/chios_smon_drivers.sdc,6_cts.odb))
$(eval $(call stage,chios_smon,route,build/phys/chios_smon/6_cts.odb constraints/chios_smon_func.sdc constraints/chios_smon_drivers.sdc,7_route.odb))

place: build/phys/smon_antenna/4_place.odb build/phys/chios_smon/4_place.odb

# The routing stage writes the partition's final database, DEF and netlist.
FINAL_smon_antenna := build/smon_antenna/final.odb build/smon_antenna/final.def build/smon_antenna/final.v
$(FINAL_smon_antenna): build/phys/smon_antenna/7_route.odb
	@test -f $@

PYTHON_EXE ?= python3
build/smon_antenna/final.gds: build/smon_antenna/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --out $@

# Each corner's timing view is written in a session of its own.
VIEWS_smon_antenna := build/smon_antenna/views/smon_antenna.lef \
  $(foreach corner,slow typical fast,build/smon_antenna/views/smon_antenna_$(corner).lib)
INPUTS_smon_antenna-views := flow/smon_antenna/settings.tcl flow/smon_antenna/views.tcl build/smon_antenna/final.odb \
  constraints/smon_antenna_func.sdc
$(VIEWS_smon_antenna) &: build/stamps/smon_antenna-views.md5
	$(call run_stage,smon_antenna,views)

# The top's GDS holds eight copies of the partition's.
FINAL_chios_smon := build/chios_smon/final.odb build/chios_smon/final.def build/chios_smon/final.v
$(FINAL_chios_smon): build/phys/chios_smon/7_route.odb
	@test -f $@

build/chios_smon/final.gds: build/chios_smon/final.def build/smon_antenna/views/smon_antenna.lef build/smon_antenna/final.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --block smon_antenna build/smon_antenna/views/smon_antenna.lef build/smon_antenna/final.gds --out $@

route: $(FINAL_smon_antenna) build/smon_antenna/final.gds $(VIEWS_smon_antenna) $(FINAL_chios_smon) build/chios_smon/final.gds

# EQUIVALENCE
INPUTS_equivalence-smon_antenna := build/synth/smon_antenna/synth.v tools/equivalence.py tools/jobs/smon_antenna.yaml $(RTL_smon_antenna)
INPUTS_equivalence-chios_smon := build/synth/chios_smon/synth.v tools/equivalence.py tools/jobs/chios_smon.yaml $(RTL_chios_smon)

INPUTS_equivalence-smon_antenna-placed := build/phys/smon_antenna/4_place.odb tools/equivalence.py tools/jobs/smon_antenna.yaml $(RTL_smon_antenna)

equivalence: build/equivalence/smon_antenna/pass build/equivalence/chios_smon/pass

# The routed partition against the RTL, with scan held off, guided by the
# hints of its own synthesis.
INPUTS_equivalence-smon_antenna-routed := build/smon_antenna/final.v build/synth/smon_antenna/synth.v tools/equivalence.py \
  tools/jobs/smon_antenna_routed.yaml tools/tools.mk \
  $(RTL_smon_antenna)

equivalence-routed: build/equivalence/smon_antenna-routed/pass

# SIMULATION
bench:
	scripts/bench.sh

unit:
	@for script in tests/unit/*/run.sh; do echo "== $$script"; $$script || exit 1; done

model-check:
	scripts/model_check.sh

# CHECKS
FLOORPLAN_CHECK := openroad -python -exit scripts/check_floorplan.py

# OWN CHECKS
# Each check reads what the flow has already built and fails on a missing file.
MACRO_MODELS := $(sort $(wildcard model/macros/*.v))
SCAN_NETLIST ?= build/smon_antenna/final.v
SCAN_CHAINS ?= build/phys/smon_antenna/scan_chains.txt

# The RTL of the whole design, and each partition netlist with the clock
# gates that synthesis inferred. Every run goes ahead when one fails.
CELL_MODELS := $(sort $(wildcard model/cells/*.v))
CHECK_RTL ?= $(RTL_chios_smon)
RESET_X_NETLISTS ?= build/synth/smon_antenna/synth.v build/smon_antenna/final.v

check-reset-x: $(RESET_X_NETLISTS)
	status=0; \
	scripts/check_reset_x.sh --simulator "$(SIM_CHECK)" $(CHECK_RTL) || status=1; \
	for netlist in $(RESET_X_NETLISTS); do \
	  scripts/check_reset_x.sh --simulator "$(SIM_CHECK)" --netlist $$netlist $(MACRO_MODELS) $(CELL_MODELS) || status=1; \
	done; \
	exit $$status

check-slvt:
	scripts/check_slvt.py $(PARTITION_DEF) $(FLAT_TOP_DEF)

check-scan-shift:
	scripts/check_scan_shift.py --simulator "$(SIM_CHECK)" $(MACRO_MODELS:%=--model %) $(SCAN_NETLIST) $(SCAN_CHAINS)

# All 18 chains of the top, through the routed partitions.
check-scan-shift-top:
	scripts/check_scan_shift.py --simulator "$(SIM_CHECK)" $(MACRO_MODELS:%=--model %) \
	  --netlist $(PARTITION_NETLIST) $(FLAT_TOP_NETLIST) build/phys/chios_smon/scan_chains.txt

# OWN CHECKS ON THE ROUTED LEVELS
# Each check copies the routed netlists and DEFs it reads and extracts their
# parasitics afresh. Until the top is routed, its placed netlist stands in
# without parasitics:
#   make flat-timing FLAT_TOP_NETLIST=build/phys/chios_smon/4_place.v FLAT_TOP_DEF=
.PHONY: flat-timing idle-power check-scan-shift-top floorplan-check-routed
PARTITION_NETLIST ?= build/smon_antenna/final.v
PARTITION_DEF ?= build/smon_antenna/final.def
FLAT_TOP_NETLIST ?= build/chios_smon/final.v
FLAT_TOP_DEF ?= build/chios_smon/final.def

# Setup and hold at SS and hold at FF, for every partition instance.
flat-timing:
	scripts/flat_timing.sh --timer "$(STA_RUN)" --extractor "$(EXTRACT_RUN)" --work build/flat_timing \
	  --top-netlist $(FLAT_TOP_NETLIST) $(if $(FLAT_TOP_DEF),--top-def $(FLAT_TOP_DEF)) \
	  --partition-netlist $(PARTITION_NETLIST) --partition-def $(PARTITION_DEF)

# Idle against busy standard-cell power of the whole design: the top's
# routed netlist with the routed partition in each of its eight instances,
# both with their parasitics. The busy window is the workload's capture, from
# the trigger at frame 7 to the freeze after frame 38, and the idle window
# the bench's stretch with valid low. Both come from a run of the RTL unless
# IDLE_POWER_BUSY_NS or IDLE_POWER_IDLE_NS gives FROM:TO in ns.
IDLE_POWER_BUSY_NS ?=
IDLE_POWER_IDLE_NS ?=
IDLE_POWER_TOP_NETLIST ?= build/chios_smon/final.v
IDLE_POWER_TOP_DEF ?= build/chios_smon/final.def

idle-power:
	scripts/idle_power.sh --simulator "$(SIM_ACTIVITY)" --timer "$(STA_RUN)" --extractor "$(EXTRACT_RUN)" \
	  --work build/idle_power --top-netlist $(IDLE_POWER_TOP_NETLIST) --top-def $(IDLE_POWER_TOP_DEF) \
	  --netlist $(PARTITION_NETLIST) --def $(PARTITION_DEF) \
	  $(if $(IDLE_POWER_BUSY_NS),--busy-window $(IDLE_POWER_BUSY_NS)) $(if $(IDLE_POWER_IDLE_NS),--idle-window $(IDLE_POWER_IDLE_NS)) \
	  --rtl "$(CHECK_RTL)"

# HAND-OFF VIEWS
# What chip integration receives of each level, built from the final
# databases into build/handoff/, and read back once.
handoff: route
	scripts/handoff.sh --timer "$(STA_RUN)" --extractor "$(EXTRACT_RUN)" --layout "$(PNR_SCRIPT)" \
	  --spares "$(FLOORPLAN_CHECK)" --out build/handoff \
	  --partition build/smon_antenna --top build/chios_smon --signoff-report build/signoff/chios_smon/report.json

# BUMPS
# The top's feed points under the bump array, written from its power grid and
# committed with the sign-off configuration.
bumps: build/phys/chios_smon/3_pdn.def
	scripts/bump_sources.py --def $< --out signoff/chios_smon.bumps.toml

# SIGN-OFF
# The early run judges each level's constraints and taps on the placed
# partition and on the top's netlist.
early: build/phys/smon_antenna/4_place.def build/synth/chios_smon/synth.v
	signoff run signoff/smon_antenna.toml --early build/phys/smon_antenna/4_place.def --out build/signoff/smon_antenna.early
	signoff run signoff/chios_smon.toml --early build/synth/chios_smon/synth.v --out build/signoff/chios_smon.early

floorplan-check: build/phys/smon_antenna/4_place.def
	$(FLOORPLAN_CHECK) --settings flow/smon_antenna/settings.tcl --limits signoff/smon_antenna.limits.toml build/phys/smon_antenna/4_place.def

# The same rules on both routed levels, chains included.
floorplan-check-routed:
	$(FLOORPLAN_CHECK) --settings flow/smon_antenna/settings.tcl --limits signoff/smon_antenna.limits.toml --stitched $(PARTITION_DEF)
	$(FLOORPLAN_CHECK) --settings flow/chios_smon/settings.tcl --limits signoff/chios_smon.limits.toml --stitched $(FLAT_TOP_DEF)

mutants:
	signoff run signoff/chios_smon.toml --only mutants --out build/signoff/chios_smon.mutants
	signoff run signoff/smon_antenna.toml --only mutants --out build/signoff/smon_antenna.mutants

ci:
	scripts/ci.sh

# Every level from its sources to GDS, sign-off of each, and the project's
# own checks of what sign-off does not measure.
# Every step runs even after one fails, and the target fails at the end.
# Sign-off records its figures in runs/signoff.csv.
OWN_CHECKS := check-reset-x check-slvt check-scan-shift check-scan-shift-top floorplan-check-routed flat-timing idle-power \
  equivalence-routed

signoff: route
	@failed=""; \
	for level in smon_antenna chios_smon; do \
	  signoff run signoff/$$level.toml -j 8 --record || failed="$$failed signoff:$$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: no step failed; each level's verdict line says whether it is signed off or open"

clean:
	rm -rf build/*
