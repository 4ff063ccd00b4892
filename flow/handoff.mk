FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# signed-off databases and the hand-off
TILE_BUILD_DIR ?= $(PROJECT_ROOT)/build/shr_tile
TOP_BUILD_DIR ?= $(PROJECT_ROOT)/build/shr_top
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
TILE = $(HANDOFF_DIR)/shr_tile
TOP = $(HANDOFF_DIR)/shr_top
WORK = $(HANDOFF_DIR)/work
LOGS = $(HANDOFF_DIR)/logs
SDC_DIR = $(FLOW_DIR)/constraints

LEVELS = shr_tile shr_top
CORNERS = slow typical fast

# Every session takes one thread, and the Makefile runs three at a time.
OPENROAD = openroad -exit -no_init -threads 1
STA = sta -no_init -no_splash -exit
READ = $(PROJECT_ROOT)/scripts/handoff_read.sh

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_USE_VT = LVT RVT SLVT
asap7_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LIBS.slow = $(call asap7_libs,SS)
CELL_LIBS.typical = $(call asap7_libs,TT)
CELL_LIBS.fast = $(call asap7_libs,FF)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

# The memories have one typical view, read at every corner.
MEMORIES = fakeram7_64x256 fakeregfile_128x64
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)
MEMORY_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)

# what each level stands on
MACRO_LEFS.shr_tile =
MACRO_LEFS.shr_top = $(TILE)/shr_tile.lef $(MEMORY_LEFS)
macro_libs.shr_tile =
macro_libs.shr_top = $(TILE)/shr_tile_$(1).lib $(MEMORY_LIBS)
OBSTRUCTED.shr_tile = M1 M2 M3 M4 M5 M6
OBSTRUCTED.shr_top = M1 M2 M3 M4 M5 M6 M7
GDS_BLOCKS.shr_tile =
GDS_BLOCKS.shr_top = --block shr_tile:8 --allow-empty 'fake.*'

# views of a level
copied = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .odb .def _sim.v $(CORNERS:%=_%.spef) _func.sdc _shift.sdc)
abstract = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef $(CORNERS:%=_%.lib))
views = $(call copied,$(1)) $(call abstract,$(1)) $(HANDOFF_DIR)/$(1)/$(1).v
checks = $(addprefix $(WORK)/$(1)/,layout.ok db.ok netlist.ok gds.ok slow.shift.ok \
  $(CORNERS:%=%.func.ok) $(CORNERS:%=%.abstract.ok) agree.ok)

.PHONY: all selftest FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: $(HANDOFF_DIR)/manifest.txt

# sources
# The copies are made again when the source files, their sizes or dates
# change, not only when a source is newer, since a hand-off made from other
# databases may well be newer than the signed-off ones.
built = $(addprefix $(1)/6_final,.gds .odb .def .v $(CORNERS:%=_%.spef))
SOURCES.shr_tile = $(call built,$(TILE_BUILD_DIR)) $(SDC_DIR)/shr_tile_func.sdc $(SDC_DIR)/shr_tile_shift.sdc \
  $(addprefix $(TILE_BUILD_DIR)/abstract/shr_tile,.lef $(CORNERS:%=_%.lib))
SOURCES.shr_top = $(call built,$(TOP_BUILD_DIR)) $(SDC_DIR)/shr_top_func.sdc $(SDC_DIR)/shr_top_shift.sdc

# Every file must be at least as new as the one it was made from, which a
# rebuild that has not yet reached the GDS or the views breaks.
made_from.shr_tile = $(foreach file,$(filter-out %.odb %.sdc,$(SOURCES.shr_tile)),$(file):$(TILE_BUILD_DIR)/6_final.odb)
made_from.shr_top = $(foreach file,$(filter-out %.odb %.sdc,$(SOURCES.shr_top)),$(file):$(TOP_BUILD_DIR)/6_final.odb) \
  $(TOP_BUILD_DIR)/6_final.gds:$(TILE_BUILD_DIR)/6_final.gds

$(WORK)/%/sources: FORCE
	mkdir -p $(@D)
	stat -L -c '%n %s %y' $(SOURCES.$*) > $@.new
	for pair in $(made_from.$*); do \
	  if [ $${pair%%:*} -ot $${pair#*:} ]; then echo "handoff: $${pair%%:*} is older than $${pair#*:}"; exit 1; fi; \
	done
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# copies of the signed-off files
# write_def marks the tile's pin-edge blockage both soft and partial, which
# read_def refuses (DEFPARS-6543), so the copy keeps only the partial density.
define copy_signed_off
mkdir -p $(HANDOFF_DIR)/$(1)
cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
cp $(2)/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).odb
sed -E 's/^([[:space:]]*- PLACEMENT) \+ SOFT (\+ PARTIAL )/\1 \2/' $(2)/6_final.def > $(HANDOFF_DIR)/$(1)/$(1).def
cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1)_sim.v
for corner in $(CORNERS); do cp $(2)/6_final_$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; done
cp $(SDC_DIR)/$(1)_func.sdc $(SDC_DIR)/$(1)_shift.sdc $(HANDOFF_DIR)/$(1)
endef

$(call copied,shr_tile) $(call abstract,shr_tile) &: $(WORK)/shr_tile/sources
	$(call copy_signed_off,shr_tile,$(TILE_BUILD_DIR))
	cp $(addprefix $(TILE_BUILD_DIR)/abstract/shr_tile,.lef $(CORNERS:%=_%.lib)) $(TILE)

$(call copied,shr_top) &: $(WORK)/shr_top/sources
	$(call copy_signed_off,shr_top,$(TOP_BUILD_DIR))

# netlists with every cell and the supplies
$(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v): $(HANDOFF_DIR)/%.v: $(HANDOFF_DIR)/%.odb \
    $(FLOW_DIR)/scripts/handoff_netlist.tcl
	mkdir -p $(LOGS)
	HANDOFF_DB=$< HANDOFF_NETLIST=$@ \
	  $(OPENROAD) $(FLOW_DIR)/scripts/handoff_netlist.tcl > $(LOGS)/$(notdir $*)_netlist.log 2>&1

# top abstract
# write_timing_model counts the clock port's driving cell into every arc, and
# the top's SDC drives clk like any other input, so the views are written
# from a copy without set_driving_cell.
$(WORK)/shr_top/views.sdc: $(TOP)/shr_top_func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -v '^[[:space:]]*#' $@ | grep -q set_driving_cell

# One session a corner, since with several loaded the fast view takes the
# slow corner's delays. The slow session also writes the LEF.
abstract_session = HANDOFF_CORNER=$(1) HANDOFF_OUT=$(TOP) HANDOFF_DB=$(TOP)/shr_top.odb \
  HANDOFF_SPEF=$(TOP)/shr_top_$(1).spef HANDOFF_SDC=$(WORK)/shr_top/views.sdc FLOW_DIR=$(FLOW_DIR) \
  HANDOFF_LIB_FILES="$(CELL_LIBS.$(1)) $(call macro_libs.shr_top,$(1))" \
  $(OPENROAD) $(FLOW_DIR)/scripts/handoff_abstract.tcl > $(LOGS)/shr_top_abstract_$(1).log 2>&1

$(TOP)/shr_top.lef $(TOP)/shr_top_slow.lib &: $(TOP)/shr_top.odb $(TOP)/shr_top_slow.spef \
    $(TILE)/shr_tile_slow.lib $(WORK)/shr_top/views.sdc $(FLOW_DIR)/scripts/handoff_abstract.tcl
	mkdir -p $(LOGS)
	$(call abstract_session,slow)

$(TOP)/shr_top_typical.lib $(TOP)/shr_top_fast.lib: $(TOP)/shr_top_%.lib: $(TOP)/shr_top.odb $(TOP)/shr_top_%.spef \
    $(TILE)/shr_tile_%.lib $(WORK)/shr_top/views.sdc $(FLOW_DIR)/scripts/handoff_abstract.tcl
	mkdir -p $(LOGS)
	$(call abstract_session,$*)

# read-backs
# Each view is read by the tool that consumes it. A session writes the signal
# ports that it found into its work folder, for the comparison at the end.
# layout: level, work folder, LEF, DEF, log
read_layout = HANDOFF_READ=def HANDOFF_DESIGN=$(1) HANDOFF_WORK=$(2) HANDOFF_DEF=$(4) \
  HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS.$(1)) $(3)" HANDOFF_OBSTRUCTED_LAYERS="$(OBSTRUCTED.$(1))" \
  $(READ) $(5) $(OPENROAD) $(FLOW_DIR)/scripts/handoff_read_layout.tcl
# timing: level, work folder, corner, netlist, SDC, SPEF or nothing, log
read_timing = HANDOFF_READ=netlist HANDOFF_DESIGN=$(1) HANDOFF_WORK=$(2) \
  HANDOFF_NAME=$(3)_$(patsubst $(1)_%.sdc,%,$(notdir $(5))) \
  HANDOFF_LIB_FILES="$(CELL_LIBS.$(3)) $(call macro_libs.$(1),$(3))" \
  HANDOFF_NETLIST=$(4) HANDOFF_SDC=$(5) $(if $(6),HANDOFF_SPEF=$(6)) \
  $(READ) $(7) $(STA) $(FLOW_DIR)/scripts/handoff_read_timing.tcl
# abstract, as the chip reads it: one Liberty cell in a wrapper under the
# level's SDC: level, work folder, corner, Liberty, SDC, log
read_abstract = HANDOFF_READ=abstract HANDOFF_DESIGN=$(1) HANDOFF_WORK=$(2) HANDOFF_NAME=abstract_$(3) \
  HANDOFF_LIBRARY=$(1)_$(3) HANDOFF_LIB_FILES="$(CELL_LIBS.$(3)) $(if $(filter shr_top,$(1)),$(MEMORY_LIBS)) $(4)" \
  HANDOFF_SDC=$(5) $(READ) $(6) $(STA) $(FLOW_DIR)/scripts/handoff_read_timing.tcl
# GDS: level, GDS, log
read_gds = $(READ) $(3) $(PYTHON_EXE) $(FLOW_DIR)/scripts/handoff_read_gds.py $(2) $(1) $(GDS_BLOCKS.$(1))

$(WORK)/%/layout.ok: $(HANDOFF_DIR)/%/$$*.lef $(HANDOFF_DIR)/%/$$*.def $$(MACRO_LEFS.$$*) \
    $(FLOW_DIR)/scripts/handoff_read_layout.tcl
	@$(call read_layout,$*,$(@D),$<,$(word 2,$^),$(LOGS)/$*_read_layout.log)
	touch $@

$(WORK)/%/db.ok: $(HANDOFF_DIR)/%/$$*.odb $(FLOW_DIR)/scripts/handoff_read_layout.tcl
	@HANDOFF_READ=db HANDOFF_DESIGN=$* HANDOFF_WORK=$(@D) HANDOFF_DB=$< \
	  $(READ) $(LOGS)/$*_read_db.log $(OPENROAD) $(FLOW_DIR)/scripts/handoff_read_layout.tcl
	touch $@

$(WORK)/%/netlist.ok: $(HANDOFF_DIR)/%/$$*.v $$(MACRO_LEFS.$$*) $(FLOW_DIR)/scripts/handoff_read_layout.tcl
	@HANDOFF_READ=netlist HANDOFF_DESIGN=$* HANDOFF_WORK=$(@D) HANDOFF_NETLIST=$< \
	HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS.$*)" \
	  $(READ) $(LOGS)/$*_read_netlist.log $(OPENROAD) $(FLOW_DIR)/scripts/handoff_read_layout.tcl
	touch $@

$(WORK)/%/gds.ok: $(HANDOFF_DIR)/%/$$*.gds $(FLOW_DIR)/scripts/handoff_read_gds.py
	@$(call read_gds,$*,$<,$(LOGS)/$*_read_gds.log)
	touch $@

# The stem of the timing read-backs is level/corner.
level = $(*D)
corner = $(*F)
level_view = $(HANDOFF_DIR)/$(level)/$(level)

$(WORK)/%.func.ok: $$(level_view)_sim.v $$(level_view)_func.sdc $$(level_view)_$$(corner).spef \
    $$(call macro_libs.$$(level),$$(corner)) $(FLOW_DIR)/scripts/handoff_read_timing.tcl
	@$(call read_timing,$(level),$(@D),$(corner),$<,$(word 2,$^),$(word 3,$^),$(LOGS)/$(level)_read_$(corner)_func.log)
	touch $@

$(WORK)/%.shift.ok: $$(level_view)_sim.v $$(level_view)_shift.sdc $$(call macro_libs.$$(level),$$(corner)) \
    $(FLOW_DIR)/scripts/handoff_read_timing.tcl
	@$(call read_timing,$(level),$(@D),$(corner),$<,$(word 2,$^),,$(LOGS)/$(level)_read_$(corner)_shift.log)
	touch $@

$(WORK)/%.abstract.ok: $$(level_view)_$$(corner).lib $$(level_view)_func.sdc $(FLOW_DIR)/scripts/handoff_read_timing.tcl
	@$(call read_abstract,$(level),$(@D),$(corner),$<,$(word 2,$^),$(LOGS)/$(level)_read_abstract_$(corner).log)
	touch $@

# The views must agree on the ports, and the database, DEF and netlist on the
# instances.
$(WORK)/%/agree.ok: $$(filter-out $$@,$$(call checks,$$*))
	for ports in $(@D)/ports_*.txt; do \
	  cmp $(@D)/ports_def.txt $$ports || { echo "handoff: $$ports differs from the DEF's ports"; exit 1; }; \
	done
	for count in db netlist; do \
	  cmp $(@D)/instances_def.txt $(@D)/instances_$$count.txt \
	    || { echo "handoff: the $$count holds other instances than the DEF"; exit 1; }; \
	done
	touch $@

# manifest
# The top's abstract comes first, since its sessions take longest.
$(HANDOFF_DIR)/manifest.txt: $(call abstract,shr_top) $(foreach level,$(LEVELS),$(call views,$(level)) $(call checks,$(level)))
	{ cat $(WORK)/shr_tile/sources $(WORK)/shr_top/sources; echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(foreach level,$(LEVELS),$(patsubst $(HANDOFF_DIR)/%,%,$(call views,$(level)))); } > $@.tmp
	mv $@.tmp $@
	@echo "handoff: PASS, views of $(LEVELS) in $(HANDOFF_DIR), read back without error"

# selftest
# Every bad input below, made from the tile's views, must fail its
# read-back, and the intact Liberty view must pass the same session.
SELFTEST = $(HANDOFF_DIR)/selftest
refused = if $(1) > $(SELFTEST)/$(2).txt; then echo "handoff selftest: FAIL, $(2) was read without error"; exit 1; fi; \
  echo "handoff selftest: $(2) refused"

selftest: $(call copied,shr_tile) $(call abstract,shr_tile)
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/truncated

	$(call read_abstract,shr_tile,$(SELFTEST),slow,$(TILE)/shr_tile_slow.lib,$(TILE)/shr_tile_func.sdc,$(SELFTEST)/intact_liberty.log)
	head -c $$(( $$(stat -c %s $(TILE)/shr_tile_slow.lib) / 2 )) $(TILE)/shr_tile_slow.lib > $(SELFTEST)/truncated/shr_tile_slow.lib
	$(call refused,$(call read_abstract,shr_tile,$(SELFTEST),slow,$(SELFTEST)/truncated/shr_tile_slow.lib,$(TILE)/shr_tile_func.sdc,$(SELFTEST)/truncated_liberty.log),truncated_liberty)

	head -n $$(( $$(wc -l < $(TILE)/shr_tile.lef) / 2 )) $(TILE)/shr_tile.lef > $(SELFTEST)/truncated/shr_tile.lef
	$(call refused,$(call read_layout,shr_tile,$(SELFTEST),$(SELFTEST)/truncated/shr_tile.lef,$(TILE)/shr_tile.def,$(SELFTEST)/truncated_lef.log),truncated_lef)
	sed '/^    LAYER M3 ;$$/,+1d' $(TILE)/shr_tile.lef > $(SELFTEST)/open_m3.lef
	$(call refused,$(call read_layout,shr_tile,$(SELFTEST),$(SELFTEST)/open_m3.lef,$(TILE)/shr_tile.def,$(SELFTEST)/open_m3.log),open_m3)
	$(call refused,$(call read_layout,shr_tile,$(SELFTEST),$(TILE)/shr_tile.lef,$(TILE_BUILD_DIR)/6_final.def,$(SELFTEST)/flow_def.log),flow_def)

	$(call refused,$(call read_timing,shr_tile,$(SELFTEST),slow,$(TILE)/shr_tile_sim.v,$(TILE)/shr_tile_func.sdc,$(SELFTEST)/missing.spef,$(SELFTEST)/missing_spef.log),missing_spef)
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(TILE)/shr_tile_slow.spef > $(SELFTEST)/one_net_less.spef
	$(call refused,$(call read_timing,shr_tile,$(SELFTEST),slow,$(TILE)/shr_tile_sim.v,$(TILE)/shr_tile_func.sdc,$(SELFTEST)/one_net_less.spef,$(SELFTEST)/one_net_less.log),one_net_less)

	head -c $$(( $$(stat -c %s $(TILE)/shr_tile.gds) / 2 )) $(TILE)/shr_tile.gds > $(SELFTEST)/truncated/shr_tile.gds
	$(call refused,$(call read_gds,shr_tile,$(SELFTEST)/truncated/shr_tile.gds,$(SELFTEST)/truncated_gds.log),truncated_gds)
	$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); top = layout.create_cell('shr_top'); \
	  tile = layout.create_cell('shr_tile'); top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); \
	  [top.insert(db.CellInstArray(tile.cell_index(), db.Trans(80000 * column, 0))) for column in range(8)]; \
	  layout.write('$(SELFTEST)/empty_tile.gds')"
	$(call refused,$(call read_gds,shr_top,$(SELFTEST)/empty_tile.gds,$(SELFTEST)/empty_tile.log),empty_tile)

	mkdir -p $(SELFTEST)/stale/abstract
	for file in $(patsubst $(TILE_BUILD_DIR)/%,%,$(filter-out %.sdc %.gds,$(SOURCES.shr_tile))); do \
	  ln -s $(TILE_BUILD_DIR)/$$file $(SELFTEST)/stale/$$file; \
	done
	cp $(TILE_BUILD_DIR)/6_final.gds $(SELFTEST)/stale/6_final.gds
	touch -r $(TILE_BUILD_DIR)/6_final.odb -d '-1 hour' $(SELFTEST)/stale/6_final.gds
	$(call refused,$(MAKE) -f $(FLOW_DIR)/handoff.mk HANDOFF_DIR=$(SELFTEST)/stale_handoff TILE_BUILD_DIR=$(SELFTEST)/stale \
	  $(SELFTEST)/stale_handoff/work/shr_tile/sources,stale_gds)
	@echo "handoff selftest: PASS, the intact Liberty view was read and 9 bad inputs were refused"
