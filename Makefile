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
flat-timing:
	scripts/flat_timing.sh slack --corner slow $(FLAT_INPUTS)
	scripts/flat_timing.sh slack --corner fast $(FLAT_INPUTS)
	scripts/flat_timing.sh clock --corner slow $(FLAT_INPUTS)
	scripts/flat_timing.sh clock --corner fast $(FLAT_INPUTS)

# constraints and taps before routing
early: tile-place top-synth
	$(SIGNOFF) signoff/shr_tile.toml --early build/shr_tile/3_place.odb --out build/signoff/early_tile
	$(SIGNOFF) signoff/shr_top.toml --early build/shr_top/1_synth.v -D views=abstract_place --out build/signoff/early_top

# every level to GDS, sign-off of each and the project's own checks; hours
signoff:
	$(TILE_FLOW) final views
	$(SIGNOFF) signoff/shr_tile.toml --out build/signoff/shr_tile
	python3 scripts/check_floorplan.py shr_tile build/shr_tile/6_final.odb
	$(TOP_FLOW) final
	$(SIGNOFF) signoff/shr_top.toml --out build/signoff/shr_top
	python3 scripts/check_floorplan.py shr_top build/shr_top/6_final.odb
	$(MAKE) scan-shift flat-timing

# the CI run
test: check-cases
	$(MAKE) -j 3 bench-top tile-bench xcheck tile-place
	$(MAKE) bench-tile floorplan-check early

clean:
	rm -rf build/*
