SHELL := /bin/bash
JOBS ?= 4

TILE_FLOW = $(MAKE) -f flow/common.mk DESIGN=shr_tile
TOP_FLOW = $(MAKE) -f flow/top.mk
SIGNOFF = signoff run -j $(JOBS)

.PHONY: all test cases check-cases model bench-top bench-tile tile-bench xcheck \
        tile-place top-synth top-place floorplan-check early scan-shift scan-shift-selftest \
        flat-timing \
        signoff clean

all: test

# test vectors from the reference model
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/shr_model.py --selftest
	python3 model/shr_model.py --check tests/cases/*

# protocol models, run outside CI
include formal/model.mk

# testbench, coverage and mutants
bench-top:
	$(SIGNOFF) signoff/shr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

bench-tile:
	$(SIGNOFF) signoff/shr_tile.toml --only lock,design,bench --out build/signoff/ci_tile

tile-bench:
	scripts/run_tile_bench.sh

xcheck:
	scripts/run_xcheck.sh

# flow through placement
tile-place:
	$(TILE_FLOW) place

top-synth:
	$(TOP_FLOW) abstract synth

top-place:
	$(TOP_FLOW) place

floorplan-check: tile-place
	python3 scripts/check_floorplan.py shr_tile build/shr_tile/3_place.odb

# scan shift through every chain, from the routed databases
scan-shift:
	scripts/scan_shift.sh tile --db build/shr_tile/6_final.odb
	scripts/scan_shift.sh top --db build/shr_top/6_final.odb --tile-db build/shr_tile/6_final.odb \
	  --tile-chains build/shr_tile/reports/scan_chains.txt

scan-shift-selftest:
	scripts/scan_shift.sh tile --selftest-bad

# flat timing and the clock tree across the hierarchy, from the sign-off runs'
# netlists and parasitics
FLAT_INPUTS = --top-out build/signoff/shr_top --tile-out build/signoff/shr_tile
FLAT_REPORTS = flat-timing-slack-slow flat-timing-slack-fast flat-timing-clock-slow flat-timing-clock-fast
.PHONY: $(FLAT_REPORTS)
flat-timing: $(FLAT_REPORTS)

$(FLAT_REPORTS): flat-timing-%:
	scripts/flat_timing.sh $(firstword $(subst -, ,$*)) --corner $(lastword $(subst -, ,$*)) $(FLAT_INPUTS)

# hand-off views of both levels, each read back by the tool that consumes it
.PHONY: handoff handoff-selftest
handoff:
	$(MAKE) -f flow/handoff.mk -j 3

handoff-selftest:
	$(MAKE) -f flow/handoff.mk selftest

# constraints and taps before routing
early: tile-place top-synth
	$(SIGNOFF) signoff/shr_tile.toml --early build/shr_tile/3_place.odb --out build/signoff/early_tile
	$(SIGNOFF) signoff/shr_top.toml --early build/shr_top/1_synth.v -D views=abstract_place --out build/signoff/early_top

# every level to GDS, sign-off of each and the project's own checks; hours
# The steps run side by side, each one stage at a time, and their thread
# counts are fixed so that the steps that meet stay within 15 cores: the
# tile's route (6) beside the top's placement (4), the tile's sign-off (6)
# beside the top's tree (8) and then beside the top's global route and
# repair, which run on one thread for most of an hour before the detailed
# route takes 14, the top's sign-off (12) beside the scan shift (2), then
# the four flat timing runs (2 each).
.PHONY: tile-routed tile-signoff top-placed top-tree top-routed top-signoff top-checks
# A failing sign-off still leaves its netlist and parasitics, so the flat
# timing runs after it all the same, and the target fails at the end.
signoff:
	status=0; \
	$(MAKE) -k -j 2 top-signoff top-checks || status=$$?; \
	$(MAKE) -j 4 -O flat-timing || status=$$?; \
	exit $$status

tile-routed: tile-place
	$(TILE_FLOW) -j 1 final views

tile-signoff: tile-routed
	signoff run -j 6 signoff/shr_tile.toml --out build/signoff/shr_tile
	python3 scripts/check_floorplan.py shr_tile build/shr_tile/6_final.odb

top-placed: tile-place
	$(TOP_FLOW) -j 1 place

top-tree: top-placed tile-routed
	$(TOP_FLOW) -j 1 cts

# The top's route starts beside the tile's sign-off (18 minutes on tile-i),
# which ends long before the top's detailed route begins. The top's sign-off
# reads the tile's sign-off for the tiles' power.
top-routed: top-tree
	$(TOP_FLOW) -j 1 final

top-signoff: top-routed tile-signoff
	signoff run -j 12 signoff/shr_top.toml --out build/signoff/shr_top

# The scan shift reads the final databases, not the sign-off folders, so it
# runs beside the top's sign-off.
top-checks: top-routed
	python3 scripts/check_floorplan.py shr_top build/shr_top/6_final.odb
	$(MAKE) -j 1 scan-shift

# the CI run
test: check-cases
	$(MAKE) -j 3 bench-top tile-bench xcheck tile-place
	$(MAKE) bench-tile floorplan-check early

clean:
	rm -rf build/*
