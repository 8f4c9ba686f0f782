# A pass repeats exactly only at a fixed thread count: the closure passes
# from P7 on ran with 12.
THREADS ?= 12
DESIGN ?= dint
DESIGN_JSON ?= design.json
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_ARGS ?=

# sign-off level
# dint is release 1.x, built from rtl/ as it stands. dint_two_tables is the
# derivative with two group tables, built from a copy of rtl/ under its own
# build folder with its own patch applied.
LEVEL ?= dint
OUT ?= build/$(LEVEL)
SETUP ?= flow/$(LEVEL)_setup.tcl

export DESIGN OUT THREADS PYTHON_EXE LEVEL SETUP

RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export RTL_FILES

ifeq ($(LEVEL),dint)
LEVEL_JSON := $(DESIGN_JSON)
LEVEL_RTL := $(RTL_FILES)
else
LEVEL_PATCHES := levels/$(LEVEL)/rtl.patch
LEVEL_SOURCES := $(RTL_FILES)
LEVEL_SOURCE := $(OUT)/src
LEVEL_JSON := $(LEVEL_SOURCE)/$(DESIGN_JSON)
LEVEL_RTL := $(addprefix $(LEVEL_SOURCE)/,$(RTL_FILES))
endif

OPENROAD := openroad -exit -no_init -threads $(THREADS)
TWO_CORNERS := CORNERS="slow fast"
THREE_CORNERS := CORNERS="slow typical fast"
COMMON := flow/kit.tcl flow/common.tcl $(sort flow/$(DESIGN)_setup.tcl $(SETUP))

# settings of a stage, the level's own where it has a file of them
settings = $(sort flow/$(DESIGN)_$(1).tcl $(wildcard flow/$(LEVEL)_$(1).tcl))

.PHONY: all source synth floorplan scan pdn place cts grt route clock eco final layout views pictures signoff signoff-level signoff-two-tables signoff-checks test-signoff-checks check-floorplan test-check-floorplan early ci ci-bench ci-level model clean-flow FORCE

all: place

# stage inputs by content
# A stamp changes only when the hash of its inputs changes, so a stage whose
# inputs were rebuilt to the same content is not run again.
$(OUT)/stamps/%: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/stamps/synth: $(LEVEL_JSON) $(LEVEL_RTL) flow/synth.tcl $(filter-out flow/common.tcl,$(COMMON))
$(OUT)/stamps/floorplan: $(OUT)/synth/$(DESIGN).v $(COMMON) flow/floorplan.tcl $(call settings,floorplan) constraints/$(DESIGN)_func.sdc
$(OUT)/stamps/scan: $(OUT)/floorplan/$(DESIGN).odb $(COMMON) flow/scan_replace.tcl
$(OUT)/stamps/pdn: $(OUT)/scan/$(DESIGN).odb $(COMMON) flow/pdn.tcl
$(OUT)/stamps/place: $(OUT)/pdn/$(DESIGN).odb $(COMMON) flow/place.tcl $(call settings,regions) flow/scan_stitch.tcl flow/reports.tcl flow/checks.tcl flow/layout_image.py constraints/$(DESIGN)_func.sdc
$(OUT)/stamps/cts: $(OUT)/place/$(DESIGN).odb $(COMMON) flow/cts.tcl flow/clock_fanout.tcl $(call settings,clock) flow/reports.tcl flow/layout_image.py constraints/$(DESIGN)_func.sdc
$(OUT)/stamps/grt: $(OUT)/cts/$(DESIGN).odb $(COMMON) flow/grt.tcl $(call settings,route) flow/reports.tcl constraints/$(DESIGN)_func.sdc
$(OUT)/stamps/route: $(OUT)/grt/$(DESIGN).odb $(COMMON) flow/route.tcl $(call settings,route) constraints/$(DESIGN)_func.sdc
$(OUT)/stamps/clock: $(OUT)/route/$(DESIGN).odb $(OUT)/route/$(DESIGN)_slow.spef $(COMMON) flow/clock_eco.tcl flow/antenna.tcl $(call settings,clock_eco) $(call settings,clock) $(call settings,route) flow/reports.tcl constraints/$(DESIGN)_func.sdc
$(OUT)/stamps/eco: $(OUT)/clock/$(DESIGN)_slow.spef $(OUT)/clock/$(DESIGN)_typical.spef $(OUT)/clock/$(DESIGN)_fast.spef $(COMMON) flow/extract.tcl flow/eco.tcl flow/antenna.tcl flow/clock_fanout.tcl $(call settings,route) $(call settings,eco) constraints/$(DESIGN)_func.sdc
$(OUT)/stamps/final: $(OUT)/eco/$(DESIGN).odb $(COMMON) flow/final.tcl $(call settings,route) flow/gds.py flow/reports.tcl flow/layout_image.py constraints/$(DESIGN)_func.sdc
$(OUT)/stamps/route_extract: $(OUT)/route/$(DESIGN).odb flow/extract.tcl
$(OUT)/stamps/clock_extract: $(OUT)/clock/$(DESIGN).odb flow/extract.tcl
$(OUT)/stamps/final_extract: $(OUT)/final/$(DESIGN).gds flow/extract.tcl

# source of a derivative level
# The release RTL is copied under the level's build folder and patched, and a design file that lists the RTL copy
# is written beside it.
ifneq ($(LEVEL),dint)
source: $(LEVEL_JSON)

$(OUT)/stamps/source: $(DESIGN_JSON) $(LEVEL_SOURCES) $(LEVEL_PATCHES)

$(LEVEL_RTL): $(LEVEL_JSON) ;

$(LEVEL_JSON): $(OUT)/stamps/source
	@rm -rf $(LEVEL_SOURCE)
	@mkdir -p $(LEVEL_SOURCE)
	cp --parents $(LEVEL_SOURCES) $(LEVEL_SOURCE)/
	for patch in $(LEVEL_PATCHES); do patch -p1 -F 0 -s -d $(LEVEL_SOURCE) < $$patch || exit 1; done
	$(PYTHON_EXE) -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); design["files"] = ["$(LEVEL_SOURCE)/" + name for name in design["files"]]; json.dump(design, sys.stdout, indent=2)' > $@
else
source:
endif

# synthesis
synth: $(OUT)/synth/$(DESIGN).v

$(OUT)/synth/$(DESIGN).v: $(OUT)/stamps/synth
	@mkdir -p $(OUT)/synth
	RTL_FILES="$(LEVEL_RTL)" yosys -q -c flow/synth.tcl -l $(OUT)/synth/synth.log
	@cat $(OUT)/synth/summary.txt

# floorplan, scan flops, power grid, placement
floorplan: $(OUT)/floorplan/$(DESIGN).odb
scan: $(OUT)/scan/$(DESIGN).odb
pdn: $(OUT)/pdn/$(DESIGN).odb
place: $(OUT)/place/$(DESIGN).odb

$(OUT)/floorplan/$(DESIGN).odb: $(OUT)/stamps/floorplan
	@mkdir -p $(OUT)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(OUT)/floorplan/floorplan.log 2>&1 || { tail -20 $(OUT)/floorplan/floorplan.log; exit 1; }

$(OUT)/scan/$(DESIGN).odb: $(OUT)/stamps/scan
	@mkdir -p $(OUT)/scan
	$(OPENROAD) flow/scan_replace.tcl > $(OUT)/scan/scan.log 2>&1 || { tail -20 $(OUT)/scan/scan.log; exit 1; }

$(OUT)/pdn/$(DESIGN).odb: $(OUT)/stamps/pdn
	@mkdir -p $(OUT)/pdn
	$(OPENROAD) flow/pdn.tcl > $(OUT)/pdn/pdn.log 2>&1 || { tail -20 $(OUT)/pdn/pdn.log; exit 1; }

$(OUT)/place/$(DESIGN).odb: $(OUT)/stamps/place
	@mkdir -p $(OUT)/place
	$(OPENROAD) flow/place.tcl > $(OUT)/place/place.log 2>&1 || { tail -20 $(OUT)/place/place.log; exit 1; }
	@cat $(OUT)/place/summary.txt

# clock trees
cts: $(OUT)/cts/$(DESIGN).odb

$(OUT)/cts/$(DESIGN).odb: $(OUT)/stamps/cts
	@mkdir -p $(OUT)/cts
	$(TWO_CORNERS) $(OPENROAD) flow/cts.tcl > $(OUT)/cts/cts.log 2>&1 || { tail -20 $(OUT)/cts/cts.log; exit 1; }
	@cat $(OUT)/cts/summary.txt $(OUT)/cts/clocks.txt

# global and detailed routing
# From the clock tree on, repair sees the slow and fast corners together.
grt: $(OUT)/grt/$(DESIGN).odb
route: $(OUT)/route/$(DESIGN).odb
clock: $(OUT)/clock/$(DESIGN).odb
eco: $(OUT)/eco/$(DESIGN).odb
final: $(OUT)/final/$(DESIGN).gds
layout: $(OUT)/final/$(DESIGN)_slow.spef

$(OUT)/grt/$(DESIGN).odb: $(OUT)/stamps/grt
	@mkdir -p $(OUT)/grt
	$(TWO_CORNERS) $(OPENROAD) flow/grt.tcl > $(OUT)/grt/grt.log 2>&1 || { tail -20 $(OUT)/grt/grt.log; exit 1; }
	@cat $(OUT)/grt/summary.txt

$(OUT)/route/$(DESIGN).odb: $(OUT)/stamps/route
	@mkdir -p $(OUT)/route
	$(TWO_CORNERS) $(OPENROAD) flow/route.tcl > $(OUT)/route/route.log 2>&1 || { tail -20 $(OUT)/route/route.log; exit 1; }

# routed parasitics and slack, scaled as sign-off scales them
$(OUT)/route/$(DESIGN)_slow.spef $(OUT)/route/$(DESIGN)_typical.spef $(OUT)/route/$(DESIGN)_fast.spef &: $(OUT)/stamps/route_extract
	STAGE=route $(THREE_CORNERS) $(OPENROAD) flow/extract.tcl > $(OUT)/route/extract.log 2>&1 || { tail -20 $(OUT)/route/extract.log; exit 1; }
	@cat $(OUT)/route/slack.txt

# clock ECO on the routed database: a buffer at each clock pin, delays on
# early sinks and the root delay cells matched again, judged at the slow
# corner (flow/clock_eco.tcl)
$(OUT)/clock/$(DESIGN).odb: $(OUT)/stamps/clock
	@rm -rf $(OUT)/clock
	@mkdir -p $(OUT)/clock
	CORNERS=slow $(OPENROAD) flow/clock_eco.tcl > $(OUT)/clock/clock.log 2>&1 || { tail -20 $(OUT)/clock/clock.log; exit 1; }
	@cat $(OUT)/clock/figures.txt

$(OUT)/clock/$(DESIGN)_slow.spef $(OUT)/clock/$(DESIGN)_typical.spef $(OUT)/clock/$(DESIGN)_fast.spef &: $(OUT)/stamps/clock_extract
	STAGE=clock $(THREE_CORNERS) $(OPENROAD) flow/extract.tcl > $(OUT)/clock/extract.log 2>&1 || { tail -20 $(OUT)/clock/extract.log; exit 1; }
	@cat $(OUT)/clock/slack.txt

# last violations, repaired on the routed database
# Rounds of repair, reroute and extraction repeat until the flow's extraction
# meets the targets of the ECO settings, a round gains nothing or the
# round limit is reached; eco/rounds.txt keeps each round's figures.
$(OUT)/eco/$(DESIGN).odb: $(OUT)/stamps/eco
	@rm -rf $(OUT)/eco
	@mkdir -p $(OUT)/eco
	@previous=clock; round=1; \
	while :; do \
	  PREVIOUS=$$previous ROUND=$$round $(THREE_CORNERS) $(OPENROAD) flow/eco.tcl > $(OUT)/eco/round$$round.log 2>&1 || { tail -20 $(OUT)/eco/round$$round.log; exit 1; }; \
	  if [ -f $(OUT)/eco/round$$round/stop ]; then break; fi; \
	  STAGE=eco/round$$round $(THREE_CORNERS) $(OPENROAD) flow/extract.tcl > $(OUT)/eco/round$$round/extract.log 2>&1 || { tail -20 $(OUT)/eco/round$$round/extract.log; exit 1; }; \
	  cat $(OUT)/eco/round$$round/summary.txt $(OUT)/eco/round$$round/slack.txt; \
	  previous=eco/round$$round; round=$$((round + 1)); \
	done; \
	read database reason < $(OUT)/eco/round$$round/stop; \
	echo "ECO rounds end before round $$round ($$reason), keeping $$database"; \
	cat $(OUT)/eco/rounds.txt; \
	cp $(OUT)/$$database/$(DESIGN).odb $(OUT)/eco/$(DESIGN).odb

# final database, netlist, DEF and GDS
$(OUT)/final/$(DESIGN).gds: $(OUT)/stamps/final
	@mkdir -p $(OUT)/final
	$(TWO_CORNERS) $(OPENROAD) flow/final.tcl > $(OUT)/final/final.log 2>&1 || { tail -20 $(OUT)/final/final.log; exit 1; }

$(OUT)/final/$(DESIGN)_slow.spef $(OUT)/final/$(DESIGN)_typical.spef $(OUT)/final/$(DESIGN)_fast.spef &: $(OUT)/stamps/final_extract
	STAGE=final $(THREE_CORNERS) $(OPENROAD) flow/extract.tcl > $(OUT)/final/extract.log 2>&1 || { tail -20 $(OUT)/final/extract.log; exit 1; }
	@cat $(OUT)/final/slack.txt

# hand-off views
include flow/views.mk

# strict antenna probe, an own check on the final GDS
include flow/antenna.mk

# pictures of a pass for its record: cell placement with the units coloured,
# and the global-routing congestion map (the grt database routed again, since
# a stage database keeps no global routes; the router's map is read from its
# heat map, which needs the GUI build, run offscreen)
SRAM_LEFS := $(shell ls $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef 2>/dev/null)
CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

pictures: $(OUT)/final/$(DESIGN).gds $(OUT)/grt/$(DESIGN).odb
	@mkdir -p $(OUT)/pictures
	klayout -zz -r scripts/unit_picture.py -rd def_file=$(OUT)/final/$(DESIGN).def \
	  -rd lefs="$(CELL_LEF) $(SRAM_LEFS)" -rd image_file=$(OUT)/pictures/units.png > $(OUT)/pictures/units.txt
	MAP_CSV=$(OUT)/pictures/congestion.csv QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(THREADS) \
	  scripts/congestion_map.tcl > $(OUT)/pictures/congestion.log 2>&1 || { tail -20 $(OUT)/pictures/congestion.log; exit 1; }
	klayout -zz -r scripts/congestion_map.py -rd csv_file=$(OUT)/pictures/congestion.csv -rd def_file=$(OUT)/final/$(DESIGN).def \
	  -rd lefs="$(SRAM_LEFS)" -rd image_file=$(OUT)/pictures/congestion.png | tee $(OUT)/pictures/congestion.txt

# sign-off
# One invocation builds a level to GDS, runs the command on it with the own
# checks beside it, then builds and checks its views. The sub-makes go through
# SUBMAKE, so that make -n only prints these lines: with $(MAKE) in them it
# would start the sign-off runs.
SUBMAKE = $(MAKE) --no-print-directory
LEVEL_MAKE = $(SUBMAKE) LEVEL=$(1) OUT=build/$(1) SETUP=flow/$(1)_setup.tcl

signoff: signoff-level

# sign-off of the two-table derivative
# Its passes ran with 12 threads.
TWO_TABLES_THREADS ?= 12

signoff-two-tables:
	@$(call LEVEL_MAKE,dint_two_tables) THREADS=$(TWO_TABLES_THREADS) signoff-level

signoff-level: layout
	@mkdir -p $(OUT)/signoff
	@status=0; \
	$(SIGNOFF) run signoff/$(LEVEL).toml -j $(THREADS) --out $(OUT)/signoff/full $(SIGNOFF_ARGS) > $(OUT)/signoff/full.log 2>&1 & run=$$!; \
	$(SUBMAKE) signoff-checks || status=1; \
	wait $$run; \
	grep -E "^(PASS|FAIL|N/A|SIGNOFF) " $(OUT)/signoff/full.log || { echo "signoff gave no verdict, see $(OUT)/signoff/full.log"; status=1; }; \
	grep -q "^SIGNOFF PASS" $(OUT)/signoff/full.log || status=1; \
	$(SUBMAKE) views check-views || status=1; \
	exit $$status

# own checks on the final layout
CHECKS_OUT ?= $(OUT)/checks
FINAL_NETLIST ?= $(OUT)/final/$(DESIGN).v
FINAL_DB ?= $(OUT)/final/$(DESIGN).odb

signoff-checks:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	OUT=$(CHECKS_OUT) scripts/scan_flush.sh $(FINAL_NETLIST) || status=1; \
	OUT=$(CHECKS_OUT) scripts/xcheck.sh $(FINAL_NETLIST) || status=1; \
	for check in clock_figures hold_report; do \
	  DATABASE=$(FINAL_DB) OUT=$(CHECKS_OUT) $(OPENROAD) scripts/$$check.tcl > $(CHECKS_OUT)/$$check.log 2>&1 || status=1; \
	  grep -E "^(pass|fail) $$check " $(CHECKS_OUT)/$$check.log || { echo "fail $$check no verdict, see $(CHECKS_OUT)/$$check.log"; status=1; }; \
	done; \
	exit $$status

# each own check must fail on a bad input
test-signoff-checks:
	@mkdir -p $(CHECKS_OUT)/bad
	sed '0,/\.SCD([^)]*)/s//.SCD(1\x27b0)/' $(FINAL_NETLIST) > $(CHECKS_OUT)/bad/scan_cut.v
	@if OUT=$(CHECKS_OUT)/bad scripts/scan_flush.sh $(CHECKS_OUT)/bad/scan_cut.v; then echo "scan_flush passed a cut chain"; exit 1; fi
	perl -0pe 's/(\\east\.grp_valid\$$_DFF\w*\s+\((?:(?!\);).)*?\.RESET_B\()[^)]*\)/$${1}1\x27b1)/s' $(FINAL_NETLIST) > $(CHECKS_OUT)/bad/unreset.v
	@if OUT=$(CHECKS_OUT)/bad scripts/xcheck.sh $(CHECKS_OUT)/bad/unreset.v; then echo "xcheck passed an unreset grp_valid"; exit 1; fi
	@grep "^unknown grp_valid " $(CHECKS_OUT)/bad/xcheck.txt
	@if DATABASE=$(OUT)/place/$(DESIGN).odb PARASITICS=placement MODES=func CORNERS=slow OUT=$(CHECKS_OUT)/bad $(OPENROAD) scripts/clock_figures.tcl > $(CHECKS_OUT)/bad/clock_figures.log 2>&1; then echo "clock_figures passed the placed database"; exit 1; fi
	@grep "^fail clock_figures " $(CHECKS_OUT)/bad/clock_figures.log
	@if DATABASE=$(FINAL_DB) HOLD_LIMIT_PCT=0.01 MODES=func CORNERS=fast OUT=$(CHECKS_OUT)/bad $(OPENROAD) scripts/hold_report.tcl > $(CHECKS_OUT)/bad/hold_report.log 2>&1; then echo "hold_report passed a limit of 0.01%"; exit 1; fi
	@grep "^fail hold_report " $(CHECKS_OUT)/bad/hold_report.log

# floorplan and scan targets on the placed design
check-floorplan: $(OUT)/place/$(DESIGN).odb
	@mkdir -p $(OUT)/checks
	@$(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/checks/floorplan.log 2>&1; status=$$?; \
	  grep -E "^(pass|fail|checks)|rror" $(OUT)/checks/floorplan.log; exit $$status

# the check must refuse a utilization setting that differs from the target
test-check-floorplan: $(OUT)/place/$(DESIGN).odb
	@mkdir -p $(OUT)/checks
	{ cat $(SETUP); echo "set core_utilization 0.60"; } > $(OUT)/checks/wrong_setup.tcl
	@if SETUP=$(OUT)/checks/wrong_setup.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/checks/wrong_setup.log 2>&1; then \
	  echo "check-floorplan accepted a utilization setting of 0.60"; exit 1; fi
	@grep "^fail utilization setting" $(OUT)/checks/wrong_setup.log
	@grep "^fail utilization at floorplan" $(OUT)/checks/wrong_setup.log

# constraints and taps before routing
early: $(OUT)/place/$(DESIGN).odb
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(OUT)/place/$(DESIGN).odb

# the bench, its mutants and the lock
ci-bench: source
	$(SIGNOFF) run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(OUT)/signoff/function

# a level's share of the test command
ci-level: ci-bench place check-floorplan test-check-floorplan early

# the test command of the README
# Release 1.x and the two-table derivative run side by side on six threads
# each.
CI_THREADS ?= 6

ci:
	@mkdir -p build/dint build/dint_two_tables
	@status=0; \
	$(call LEVEL_MAKE,dint_two_tables) ci-level THREADS=$(CI_THREADS) > build/dint_two_tables/ci.log 2>&1 & derivative=$$!; \
	$(call LEVEL_MAKE,dint) ci-level THREADS=$(CI_THREADS) || status=1; \
	wait $$derivative || status=1; \
	cat build/dint_two_tables/ci.log; \
	if [ $$status = 0 ]; then echo "ci: passed"; else echo "ci: failed"; fi; \
	exit $$status

# protocol models
model:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/murphi/run.sh
	$(PYTHON_EXE) model/bank_check.py

clean-flow:
	rm -rf $(OUT)/stamps $(OUT)/synth $(OUT)/floorplan $(OUT)/scan $(OUT)/pdn $(OUT)/place $(OUT)/checks
