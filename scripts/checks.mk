# Project checks outside the sign-off command

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/xbar_checks.mk

FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS ?= 4
CHECK_STA ?= sta -no_splash -exit -threads $(CHECK_THREADS)
CHECK_ENV = cd $(CHECKS_ROOT) && FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(CHECK_THREADS) CHECK_BUILD=$(CHECK_BUILD)

# Limits of the specification, but for the skew from a tile's port registers
# to the spine flops. That is held to the 50 ps budget from which the tile's
# minimum link budgets derive, inside the specification's 100 ps.
SLVT_LIMIT_PCT := 32
TILE_SKEW_PS := 80
SPINE_SKEW_PS := 50

# Routed layout of a level, its netlist and its extraction. ASAP7 has one set
# of extraction rules, so one SPEF serves both corners. CHECK_BUILD names
# another tree of levels, such as the ECO's (make eco1-own-checks).
CHECK_BUILD ?= build
check_def = $(CHECK_BUILD)/$(1)/final/$(1).def
check_netlist = $(CHECK_BUILD)/$(1)/final/$(1).v
check_spef = $(CHECK_BUILD)/$(1)/final/$(1).spef
check_tree_db = build/$(1)/orfs/results/asap7/$(1)/base/4_cts.odb

CHECK_LEVELS := xbar_tile xbar_top

.PHONY: own-checks $(addprefix checks-,$(CHECK_LEVELS)) $(addprefix scan-shift-,$(CHECK_LEVELS)) \
  $(addprefix slvt-share-,$(CHECK_LEVELS)) $(addprefix clock-skew-,$(CHECK_LEVELS)) \
  clock-skew-xbar_tile-estimate flat-timing

own-checks: $(addprefix checks-,$(CHECK_LEVELS))
checks-xbar_tile: scan-shift-xbar_tile slvt-share-xbar_tile clock-skew-xbar_tile
checks-xbar_top: scan-shift-xbar_top slvt-share-xbar_top clock-skew-xbar_top flat-timing abstract-check shift-views-timing

# Scan shift through every chain of the routed or placed netlist
$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%:
	$(CHECK_ENV) CHECK_SIMULATOR=$(CHECK_SIMULATOR) scripts/scan_shift_sim.sh $*

# Share of SLVT cells in the routed or placed netlist
$(addprefix slvt-share-,$(CHECK_LEVELS)): slvt-share-%:
	@mkdir -p $(CHECKS_ROOT)/build/checks/slvt_share
	$(CHECK_ENV) CHECK_LEVEL=$* CHECK_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_STA) scripts/slvt_share.tcl > build/checks/slvt_share/$*.log 2>&1; \
	  status=$$?; grep -E "^(slvt_share|PASS|FAIL)" $(CHECKS_ROOT)/build/checks/slvt_share/$*.log; exit $$status

# Skew within the tile, from its routed layout and extraction
CLOCK_SKEW_TILE = CHECK_LEVEL=xbar_tile CHECK_BLOCK=xbar_tile CHECK_SDC=constraints/xbar_tile_func.sdc \
  CHECK_TILE_SKEW_PS=$(TILE_SKEW_PS) CHECK_SPINE_SKEW_PS=$(SPINE_SKEW_PS) CHECK_TIMER="$(CHECK_LAYOUT_TIMER)"

clock-skew-xbar_tile:
	$(CHECK_ENV) $(CLOCK_SKEW_TILE) CHECK_PARASITICS=spef CHECK_DESIGN=$(call check_def,xbar_tile) \
	  CHECK_SPEF_SS=$(call check_spef,xbar_tile) CHECK_SPEF_FF=$(call check_spef,xbar_tile) \
	  scripts/clock_skew.sh

# The same on the tile's clock tree with estimated wires, before routing
clock-skew-xbar_tile-estimate:
	$(CHECK_ENV) $(CLOCK_SKEW_TILE) CHECK_PARASITICS=estimate CHECK_DESIGN=$(call check_tree_db,xbar_tile) \
	  CHECK_OUT=build/checks/estimate scripts/clock_skew.sh

# Skew within every tile and from each tile's port registers to the spine
# flops, across the hierarchy
clock-skew-xbar_top:
	$(CHECK_ENV) CHECK_LEVEL=xbar_top CHECK_BLOCK=xbar_tile CHECK_PARASITICS=spef \
	  CHECK_NETLISTS="$(call check_netlist,xbar_top) $(call check_netlist,xbar_tile)" \
	  CHECK_SPEF_SS=$(call check_spef,xbar_top) CHECK_SPEF_FF=$(call check_spef,xbar_top) \
	  CHECK_BLOCK_SPEF_SS=$(call check_spef,xbar_tile) CHECK_BLOCK_SPEF_FF=$(call check_spef,xbar_tile) \
	  CHECK_SDC=constraints/xbar_top_func.sdc CHECK_TILE_SKEW_PS=$(TILE_SKEW_PS) CHECK_SPINE_SKEW_PS=$(SPINE_SKEW_PS) \
	  CHECK_TIMER="$(CHECK_STA)" scripts/clock_skew.sh

# Setup and hold of the top linked with every tile, in both modes at SS and FF
flat-timing:
	$(CHECK_ENV) CHECK_LEVEL=xbar_top CHECK_BLOCK=xbar_tile \
	  CHECK_NETLISTS="$(call check_netlist,xbar_top) $(call check_netlist,xbar_tile)" \
	  CHECK_SPEF_SS=$(call check_spef,xbar_top) CHECK_SPEF_FF=$(call check_spef,xbar_top) \
	  CHECK_BLOCK_SPEF_SS=$(call check_spef,xbar_tile) CHECK_BLOCK_SPEF_FF=$(call check_spef,xbar_tile) \
	  CHECK_TIMER="$(CHECK_STA)" scripts/flat_timing.sh

# Maps of the static IR drop of each level at 1.25 times power-virus power,
# drawn from the pin voltages that the whole sign-off's ir check leaves in
# build/signoff/LEVEL/ir. The check solves the grid at the typical corner's
# 0.7 V with each cell at its power-virus power, and the map scales the drop
# by 1.25, as the specification's 3% are stated. The pictures are generated
# files, committed in doc/images by this rule.
IR_VENV := $(CHECKS_ROOT)/build/venv
IR_PYTHON := $(IR_VENV)/bin/python
IR_SUPPLY_V := 0.7
IR_SCALE := 1.25
IR_MACRO_LEF_xbar_top = --macro-lef $(IR_TILE_LEF)
IR_TILE_LEF ?= build/xbar_top/tile/routed/xbar_tile.lef
IR_RUN_xbar_tile ?= xbar_tile
IR_RUN_xbar_top ?= xbar_top
IR_IMAGES ?= doc/images
ir_map_args = --title "$(1): static IR drop at $(IR_SCALE) times power-virus power (make ir-map-$(1))" \
  --supply $(IR_SUPPLY_V) --scale $(IR_SCALE) \
  --limits signoff/$(1).limits.toml --def $(call check_def,$(1)) $(IR_MACRO_LEF_$(1))

.PHONY: ir-maps $(addprefix ir-map-,$(CHECK_LEVELS)) ir-map-rejects

$(IR_PYTHON):
	python3 -m venv $(IR_VENV)
	$(IR_VENV)/bin/pip install --quiet matplotlib==3.11.2 numpy==2.4.6

ir-maps: $(addprefix ir-map-,$(CHECK_LEVELS))

$(addprefix ir-map-,$(CHECK_LEVELS)): ir-map-%: $(IR_PYTHON)
	$(CHECK_ENV) $(IR_PYTHON) scripts/ir_map.py $(call ir_map_args,$*) \
	  --net VDD=build/signoff/$(IR_RUN_$*)/ir/VDD.voltage.csv --net VSS=build/signoff/$(IR_RUN_$*)/ir/VSS.voltage.csv \
	  --out $(IR_IMAGES)/$*_ir.png

# The map refuses an unparsed row: it must fail on this case and draw nothing
ir-map-rejects:
	@mkdir -p $(CHECKS_ROOT)/build/checks/ir_map
	@rm -f $(CHECKS_ROOT)/build/checks/ir_map/rejected.png
	@$(CHECK_ENV) python3 scripts/ir_map.py --title rejected --supply $(IR_SUPPLY_V) \
	  --limits signoff/xbar_tile.limits.toml --def tests/cases/ir_map_die.def \
	  --net VDD=tests/cases/ir_map_unparsed.csv --out build/checks/ir_map/rejected.png \
	  > build/checks/ir_map/rejected.log 2>&1; status=$$?; cat build/checks/ir_map/rejected.log; \
	  if [ $$status -eq 1 ] && grep -q "unparsed row" build/checks/ir_map/rejected.log \
	    && [ ! -e build/checks/ir_map/rejected.png ]; then echo "PASS: the map refused the unparsed row"; \
	  else echo "FAIL: the map took an unparsed row (exit $$status)"; exit 1; fi

# One placement routed on the grid now and on the grid before its changes,
# and each level's routed worst paths over three draws of its grid and the
# grid before its changes (runs/grid-before-after.rst)
.PHONY: grid-cost-tile grid-cost-top grid-spread grid-spread-tile
grid-cost-tile:
	$(CHECK_ENV) scripts/grid_cost.sh xbar_tile

grid-cost-top:
	$(CHECK_ENV) scripts/grid_cost.sh xbar_top

grid-spread:
	$(CHECK_ENV) scripts/grid_spread.sh xbar_top

grid-spread-tile:
	$(CHECK_ENV) scripts/grid_spread.sh xbar_tile

# Every delivered abstract inside its outline with its pins open, and two
# cases that the check must refuse: the layout tool's own abstract, whose
# blockages pass the outline, and a copy cut back to it that still covers a pin
.PHONY: abstract-check abstract-check-rejects
abstract-check:
	$(CHECK_ENV) python3 scripts/check_abstract.py $(CHECK_BUILD)/xbar_tile/views/xbar_tile.lef $(CHECK_BUILD)/xbar_top/views/xbar_top.lef

abstract-check-rejects:
	@failures=0; for case in abstract_outside abstract_covered; do \
	  $(CHECK_ENV) python3 scripts/check_abstract.py tests/cases/$$case.lef; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "PASS: the check refused tests/cases/$$case.lef"; \
	  else echo "FAIL: the check took tests/cases/$$case.lef (exit $$status)"; failures=$$((failures + 1)); fi; \
	done; [ $$failures -eq 0 ]

# The top rebuilt with its grid before the M7 change, and the tile with stock
# M6 straps over its pin strip, each timed, solved and drawn
.PHONY: grid-before grid-before-tile
grid-before: $(IR_PYTHON)
	$(CHECK_ENV) scripts/grid_before.sh

grid-before-tile: $(IR_PYTHON)
	$(CHECK_ENV) scripts/grid_before_tile.sh

# Worst setup and hold of the tile by path group, tile_id on its own, with the
# functional constraints at SS and FF
.PHONY: path-groups tile-id-ties tile-id-ties-rejects xbar_tile-sdc top-sdc standalone-sdc-rejects

PATH_GROUPS_OUT ?= build/checks/path_groups
PATH_GROUPS_DESIGN ?= $(call check_netlist,xbar_tile)
PATH_GROUPS_SPEF ?= $(call check_spef,xbar_tile)
PATH_GROUPS_SDC ?= constraints/xbar_tile_func.sdc
PATH_GROUPS_OPTIONAL ?= scan_en_to_all
PATH_GROUPS_TIMER ?= $(CHECK_STA)

path-groups:
	@mkdir -p $(CHECKS_ROOT)/$(PATH_GROUPS_OUT)
	@failures=0; for corner in SS FF; do \
	  log=$(PATH_GROUPS_OUT)/xbar_tile_$$corner.log; echo "path_groups: $$corner, log in $$log"; \
	  ( $(CHECK_ENV) CHECK_LEVEL=xbar_tile CHECK_CORNER=$$corner CHECK_NETLIST=$(PATH_GROUPS_DESIGN) \
	    CHECK_SPEF=$(PATH_GROUPS_SPEF) CHECK_SDC=$(PATH_GROUPS_SDC) CHECK_OPTIONAL_GROUPS="$(PATH_GROUPS_OPTIONAL)" \
	    $(PATH_GROUPS_TIMER) scripts/path_groups.tcl > $$log 2>&1 ); status=$$?; \
	  grep -E "^(path_groups: |PASS|FAIL)" $(CHECKS_ROOT)/$$log | grep -v "reading"; \
	  grep -q "^PASS: path groups" $(CHECKS_ROOT)/$$log && [ $$status -eq 0 ] || failures=$$((failures + 1)); \
	done; [ $$failures -eq 0 ] || { echo "FAIL: path groups, $$failures corners failed"; exit 1; }

# Every tile's tile_id pin tied to a constant in the routed top, and a top
# with one strap bit on a register, which the check must refuse
tile-id-ties:
	$(CHECK_ENV) python3 scripts/tile_id_ties.py $(call check_netlist,xbar_top)

tile-id-ties-rejects:
	@$(CHECK_ENV) python3 scripts/tile_id_ties.py tests/cases/tile_id_ties_driven.v; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "PASS: the check refused a strap bit on a register"; \
	  else echo "FAIL: the check took a strap bit on a register (exit $$status)"; exit 1; fi

# Standalone constraints of each level and mode, written by the timer from the
# routed layout with the port budgets resolved, and timed against the
# originals: LEVEL_MODE.sdc at SS and LEVEL_MODE_ff.sdc at FF. The final files are named by relative paths, which
# the flows' rules do not match, so that these targets never rebuild a layout.
# They are written into the views of the tree of levels, so that the ECO's
# tree never overwrites release 1.2's.
SDC_OUT_xbar_tile ?= $(CHECK_BUILD)/xbar_tile/views
SDC_OUT_xbar_top ?= $(CHECK_BUILD)/xbar_top/views

# Time the top on the tile views that its sign-off read: release 1.2's
# snapshot in the top's build, or the tile views of another tree
SDC_TILE_VIEWS ?= $(if $(filter build,$(CHECK_BUILD)),build/xbar_top/tile/routed,$(CHECK_BUILD)/xbar_tile/views)
SDC_TILE_LIBS = $(SDC_TILE_VIEWS)/xbar_tile_$(1).lib
standalone_sdc = $(CHECK_ENV) CHECK_LEVEL=$(1) CHECK_TIMER="$(CHECK_STA)" CHECK_NETLIST=$(call check_netlist,$(1)) \
  CHECK_SPEF=$(call check_spef,$(1)) CHECK_OUT=$(SDC_OUT_$(1))

SDC_TILE_FILES := $(foreach mode,func shift,$(SDC_OUT_xbar_tile)/xbar_tile_$(mode).sdc $(SDC_OUT_xbar_tile)/xbar_tile_$(mode)_ff.sdc)
SDC_TOP_FILES := $(foreach mode,func shift,$(SDC_OUT_xbar_top)/xbar_top_$(mode).sdc $(SDC_OUT_xbar_top)/xbar_top_$(mode)_ff.sdc)

$(SDC_TILE_FILES) &: $(call check_netlist,xbar_tile) $(call check_spef,xbar_tile) \
  constraints/xbar_tile_func.sdc constraints/xbar_tile_shift.sdc scripts/write_sdc.tcl scripts/write_sdc.sh
	$(call standalone_sdc,xbar_tile) scripts/write_sdc.sh

$(SDC_TOP_FILES) &: $(call check_netlist,xbar_top) $(call check_spef,xbar_top) \
  $(call SDC_TILE_LIBS,slow) $(call SDC_TILE_LIBS,fast) \
  constraints/xbar_top_func.sdc constraints/xbar_top_shift.sdc scripts/write_sdc.tcl scripts/write_sdc.sh
	$(call standalone_sdc,xbar_top) CHECK_MACRO_LIBS_SS=$(call SDC_TILE_LIBS,slow) \
	  CHECK_MACRO_LIBS_FF=$(call SDC_TILE_LIBS,fast) scripts/write_sdc.sh

xbar_tile-sdc: $(SDC_TILE_FILES)
top-sdc: $(SDC_TOP_FILES)

# The original shift constraints still source the sign-off helper, so the
# check must refuse them as a standalone file
standalone-sdc-rejects:
	@$(call standalone_sdc,xbar_tile) CHECK_MODES=shift CHECK_CANDIDATE=constraints/xbar_tile_shift.sdc \
	  CHECK_OUT=build/checks/write_sdc/rejects CHECK_LOGS=build/checks/write_sdc/rejects scripts/write_sdc.sh; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "PASS: the check refused constraints that source the helper"; \
	  else echo "FAIL: the check took constraints that source the helper (exit $$status)"; exit 1; fi

# Power, cells and hold buffers of each level, from its last whole sign-off
# and its routed netlist. Name the run that built the layout on the command
# line when it changes.
POWER_RUN_xbar_tile ?= tile-route-7
POWER_RUN_xbar_top ?= top-route-10
POWER_LEF := $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
POWER_EXTRA_xbar_tile := --def $(call check_def,xbar_tile)
POWER_EXTRA_xbar_top := --lef build/xbar_top/tile/routed/xbar_tile.lef
power_args = --level $(1) --run $(POWER_RUN_$(1)) --power build/signoff/$(1)/power/instances.tsv \
  --report build/signoff/$(1)/report.json --netlist $(call check_netlist,$(1)) $(POWER_LEF) $(POWER_EXTRA_$(1))

.PHONY: power-breakdown $(addprefix power-breakdown-,$(CHECK_LEVELS)) power-breakdown-rejects

power-breakdown: $(addprefix power-breakdown-,$(CHECK_LEVELS))

$(addprefix power-breakdown-,$(CHECK_LEVELS)): power-breakdown-%:
	$(CHECK_ENV) python3 scripts/power_breakdown.py $(call power_args,$*) --out build/checks/power/$*.rst

# The breakdown refuses an unparsed line of the power table and writes nothing
power-breakdown-rejects:
	@mkdir -p $(CHECKS_ROOT)/build/checks/power
	@rm -f $(CHECKS_ROOT)/build/checks/power/rejected.rst
	@$(CHECK_ENV) python3 scripts/power_breakdown.py $(call power_args,xbar_tile) \
	  --power tests/cases/power_breakdown_unparsed.tsv --out build/checks/power/rejected.rst \
	  > build/checks/power/rejected.log 2>&1; status=$$?; cat build/checks/power/rejected.log; \
	  if [ $$status -eq 1 ] && grep -q "unparsed line" build/checks/power/rejected.log \
	    && [ ! -e build/checks/power/rejected.rst ]; then echo "PASS: the breakdown refused the unparsed line"; \
	  else echo "FAIL: the breakdown took an unparsed line (exit $$status)"; exit 1; fi

# Pictures of the routed tile: its bands and its clock tree. The gui draws
# them offscreen, and the venv's Pillow cuts them to 48 colours so that the
# committed files stay small.
TILE_PICTURE_WIDTH := 1100
TILE_PICTURES := bands clock

.PHONY: tile-pictures $(addprefix tile-picture-,$(TILE_PICTURES))

tile-pictures: $(addprefix tile-picture-,$(TILE_PICTURES))

$(addprefix tile-picture-,$(TILE_PICTURES)): tile-picture-%: $(IR_PYTHON)
	@mkdir -p $(CHECKS_ROOT)/build/checks/pictures
	$(CHECK_ENV) QT_QPA_PLATFORM=offscreen TILE_DEF=$(call check_def,xbar_tile) \
	  TILE_IMAGE=build/checks/pictures/xbar_tile_$*.png TILE_IMAGE_WIDTH=$(TILE_PICTURE_WIDTH) \
	  openroad -gui -exit -no_splash -threads 2 flow/xbar_tile/image_$*.tcl > build/checks/pictures/xbar_tile_$*.log 2>&1; \
	  status=$$?; grep -E "^(band|clock|Wrote|\[ERROR)" build/checks/pictures/xbar_tile_$*.log; \
	  [ $$status -eq 0 ] && [ -s build/checks/pictures/xbar_tile_$*.png ] || { tail build/checks/pictures/xbar_tile_$*.log; exit 1; }
	$(CHECK_ENV) $(IR_PYTHON) -c 'import sys; from PIL import Image, PngImagePlugin; \
	  info = PngImagePlugin.PngInfo(); info.add_text("Software", sys.argv[3]); \
	  Image.open(sys.argv[1]).convert("RGB").quantize(colors=48, dither=Image.Dither.NONE).save(sys.argv[2], optimize=True, pnginfo=info)' \
	  build/checks/pictures/xbar_tile_$*.png doc/images/xbar_tile_$*.png "make tile-picture-$* (flow/xbar_tile/image_$*.tcl)"
	@ls -l $(CHECKS_ROOT)/doc/images/xbar_tile_$*.png

# Pictures of both routed levels with their spare cells marked in red and each
# spare group ringed from the spare check's list (make base2-spare-check), and
# the tile's sequential cells in yellow (the top's stand too dense to mark),
# cut to 48 colours like the tile's pictures
SPARE_PICTURE_WIDTH_xbar_tile := 1100
SPARE_PICTURE_WIDTH_xbar_top := 2400
SPARE_PICTURE_LEF_xbar_top := SPARE_IMAGE_LEF=$(CHECK_BUILD)/xbar_tile/views/xbar_tile.lef
SPARE_PICTURE_REGISTERS_xbar_tile := 1
SPARE_PICTURE_REGISTERS_xbar_top := 0

.PHONY: spare-pictures spare-picture-xbar_tile spare-picture-xbar_top

spare-pictures: spare-picture-xbar_tile spare-picture-xbar_top

spare-picture-xbar_tile spare-picture-xbar_top: spare-picture-%: $(IR_PYTHON)
	@mkdir -p $(CHECKS_ROOT)/build/checks/pictures
	$(CHECK_ENV) QT_QPA_PLATFORM=offscreen SPARE_IMAGE_DEF=$(call check_def,$*) $(SPARE_PICTURE_LEF_$*) \
	  SPARE_IMAGE=build/checks/pictures/$*_spares.png SPARE_IMAGE_WIDTH=$(SPARE_PICTURE_WIDTH_$*) \
	  SPARE_IMAGE_REGISTERS=$(SPARE_PICTURE_REGISTERS_$*) \
	  openroad -gui -exit -no_splash -threads 2 flow/spares_image.tcl > build/checks/pictures/$*_spares.log 2>&1; \
	  status=$$?; grep -E "^(spares|Wrote|\[ERROR)" build/checks/pictures/$*_spares.log; \
	  [ $$status -eq 0 ] && [ -s build/checks/pictures/$*_spares.png ] || { tail build/checks/pictures/$*_spares.log; exit 1; }
	$(CHECK_ENV) $(IR_PYTHON) scripts/spare_marks.py build/checks/pictures/$*_spares.png build/base2/spares/$*_spares.csv \
	  $$(sed -n 's/^die \([0-9.]*\) \([0-9.]*\) um$$/--die-width \1 --die-height \2/p' build/checks/pictures/$*_spares.log) \
	  --out doc/images/$*_spares.png --software "make spare-picture-$* (flow/spares_image.tcl, scripts/spare_marks.py)"
	@ls -l $(CHECKS_ROOT)/doc/images/$*_spares.png

# Shift timing of the top on the tile's shift views at SS and FF, and the same
# figures with the tiles linked flat
.PHONY: shift-views-timing shift-views-flat shift-views-rejects

SHIFT_VIEWS_OUT ?= build/checks/shift_views
shift_views_lib = $(CHECK_BUILD)/xbar_tile/views/xbar_tile_$(1).lib
shift_views = $(CHECK_ENV) CHECK_LEVEL=xbar_top CHECK_BLOCK=xbar_tile CHECK_TIMER="$(CHECK_STA)" \
  CHECK_NETLIST=$(call check_netlist,xbar_top) CHECK_SPEF=$(call check_spef,xbar_top) \
  CHECK_SDC=constraints/xbar_top_shift.sdc

shift-views-timing:
	$(shift_views) CHECK_OUT=$(SHIFT_VIEWS_OUT) CHECK_MODEL=view \
	  CHECK_BLOCK_LIB_SS=$(call shift_views_lib,shift_slow) CHECK_BLOCK_LIB_FF=$(call shift_views_lib,shift_fast) \
	  scripts/shift_views_timing.sh

shift-views-flat:
	$(shift_views) CHECK_OUT=$(SHIFT_VIEWS_OUT) CHECK_MODEL=flat \
	  CHECK_BLOCK_NETLIST=$(call check_netlist,xbar_tile) CHECK_BLOCK_SPEF=$(call check_spef,xbar_tile) \
	  scripts/shift_views_timing.sh

# A functional view has no scan_en or scan_in[0] check against clk_core, so
# both the view check and the timing must refuse it in place of the shift
# view. The timing must also refuse a top SPEF without the net that drives
# u_tile3/scan_en, which is cut from the routed top's own.
SHIFT_VIEWS_BARE_TILE := u_tile3
SHIFT_VIEWS_BARE_SPEF := $(SHIFT_VIEWS_OUT)/rejects/xbar_top_bare.spef

shift-views-rejects:
	@$(CHECK_ENV) python3 scripts/liberty_checks.py $(call shift_views_lib,slow) --library xbar_tile_slow \
	  --cell xbar_tile --clock clk_core --pin scan_en --pin 'scan_in[*]' | grep -v " against clk_core: "; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 1 ]; then echo "PASS: the view check refused the functional view"; \
	  else echo "FAIL: the view check took the functional view (exit $$status)"; exit 1; fi
	@$(shift_views) CHECK_OUT=$(SHIFT_VIEWS_OUT)/rejects CHECK_MODEL=view CHECK_CORNERS=SS \
	  CHECK_BLOCK_LIB_SS=$(call shift_views_lib,slow) scripts/shift_views_timing.sh; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^shift_views: .* checks of tile scan pins found no constrained path" \
	    $(SHIFT_VIEWS_OUT)/rejects/view/SS.log; then echo "PASS: the timing refused the functional view"; \
	  else echo "FAIL: the timing took the functional view (exit $$status)"; exit 1; fi
	@mkdir -p $(CHECKS_ROOT)/$(SHIFT_VIEWS_OUT)/rejects
	@$(CHECK_ENV) awk -v tile=$(SHIFT_VIEWS_BARE_TILE) \
	  'FNR == NR { if ($$2 == tile) code = $$1; next } \
	  /^\*D_NET/ { block = $$0 ORS; inside = 1; cut = 0; next } \
	  inside { block = block $$0 ORS; if (index($$0, code ":scan_en ")) cut = 1; \
	    if (/^\*END/) { if (cut) removed++; else printf "%s", block; inside = 0 }; next } \
	  { print } \
	  END { if (!removed) { print "no net of " tile "/scan_en in the SPEF" > "/dev/stderr"; exit 1 } }' \
	  $(call check_spef,xbar_top) $(call check_spef,xbar_top) > $(SHIFT_VIEWS_BARE_SPEF) \
	  || { echo "FAIL: the SPEF without the net of $(SHIFT_VIEWS_BARE_TILE)/scan_en could not be written"; exit 1; }
	@$(shift_views) CHECK_SPEF=$(SHIFT_VIEWS_BARE_SPEF) CHECK_OUT=$(SHIFT_VIEWS_OUT)/rejects/bare CHECK_MODEL=view \
	  CHECK_CORNERS=SS CHECK_BLOCK_LIB_SS=$(call shift_views_lib,shift_slow) scripts/shift_views_timing.sh; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^shift_views: $(SHIFT_VIEWS_BARE_TILE)/scan_en has no parasitics" \
	    $(SHIFT_VIEWS_OUT)/rejects/bare/view/SS.log; then echo "PASS: the timing refused a tile scan pin without parasitics"; \
	  else echo "FAIL: the timing took a tile scan pin without parasitics (exit $$status)"; exit 1; fi

# The top's own-flop skew of releases 1.1 and 1.2 rebuilt side by side, with
# the tree run again on swapped placements and tile views (runs/eco1-views.rst)
.PHONY: top-skew-trace
top-skew-trace:
	$(CHECK_ENV) FLOW_THREADS=$(FLOW_THREADS) scripts/skew_trace.sh

# Spare cells of a level's final DEF: every register within SPARE_RADIUS um of
# every cell of one spare group, and at least SPARE_FLOOR spare cells, at most
# 3% of the level's cells. The tile is held to 20 um and the top to 40 um. The
# top reads the tile's abstract through SPARE_LEF, and SPARE_LIST names the
# spare list of the hand-off, which is written only when the check passes.
.PHONY: spare-check spare-check-rejects

spare-check:
	@test -n "$(SPARE_DEF)" || { echo "FAIL: set SPARE_DEF to the level's final DEF"; exit 1; }
	@test -n "$(SPARE_RADIUS)" -a -n "$(SPARE_FLOOR)" || { echo "FAIL: set SPARE_RADIUS (um) and SPARE_FLOOR (cells)"; exit 1; }
	$(CHECK_ENV) python3 scripts/spare_check.py $(SPARE_DEF) --radius $(SPARE_RADIUS) --floor $(SPARE_FLOOR) \
	  $(addprefix --lef ,$(SPARE_LEF)) $(if $(SPARE_LIST),--list $(SPARE_LIST))

# The hand-written layout must pass and write its list. A register too far
# from a group, a group cut to one cell and a cut component line must each be
# refused with their own message and no list. The cases hold a few cells, so
# their share limit is raised.
SPARE_CASES := far:"1 register beyond 20 um" single:"group spare_g02 has fewer than two cells" \
  unparsed:"unparsed line in COMPONENTS"
spare_case = python3 scripts/spare_check.py tests/cases/spare_check_$(1).def --radius 20 --floor 5 --max-percent 50 \
  --lef tests/cases/spare_check_block.lef --list build/checks/spare_check/$(1).csv > build/checks/spare_check/$(1).log 2>&1

spare-check-rejects:
	@mkdir -p $(CHECKS_ROOT)/build/checks/spare_check
	@rm -f $(CHECKS_ROOT)/build/checks/spare_check/*.csv
	@$(CHECK_ENV) $(call spare_case,pass); status=$$?; tail -1 build/checks/spare_check/pass.log; \
	  if [ $$status -eq 0 ] && [ -s build/checks/spare_check/pass.csv ]; then echo "PASS: the check took the good layout"; \
	  else echo "FAIL: the check refused the good layout (exit $$status)"; exit 1; fi
	@cd $(CHECKS_ROOT) && failures=0; for case in $(SPARE_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  $(call spare_case,$$name); status=$$?; tail -1 build/checks/spare_check/$$name.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL: .*$$message" build/checks/spare_check/$$name.log \
	    && [ ! -e build/checks/spare_check/$$name.csv ]; then echo "PASS: the check refused $$name"; \
	  else echo "FAIL: the check took $$name (exit $$status)"; failures=$$((failures + 1)); fi; \
	done; [ $$failures -eq 0 ]

# Copy triples of a synthesized netlist: the copies of a triple may share a
# next-state driver only when no register of their own family feeds it, as in
# a link stage or a synchronizer's first stage. COPY_TOP defaults to the
# netlist's file name, and COPY_MACRO_LIBS adds the tile's Liberty at the top.
.PHONY: copy-check copy-check-rejects

COPY_TOP ?= $(basename $(notdir $(COPY_NETLIST)))
COPY_LIBS ?= $(wildcard $(foreach vt,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*))
COPY_MACRO_LIBS ?=

copy-check:
	@test -n "$(COPY_NETLIST)" || { echo "FAIL: set COPY_NETLIST to a synthesized netlist"; exit 1; }
	@test -f "$(COPY_NETLIST)" || { echo "FAIL: no netlist $(COPY_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_ROOT)/build/checks/copy_check
	@$(CHECK_ENV) python3 scripts/copy_check.py $(abspath $(COPY_NETLIST)) --top $(COPY_TOP) \
	  --liberty $(abspath $(COPY_LIBS) $(COPY_MACRO_LIBS)) 2>&1 | tee build/checks/copy_check/$(COPY_TOP).log; \
	  exit $${PIPESTATUS[0]}

# A voted triple with a next-state gate per copy and a link stage must pass,
# the same triple on one shared gate must fail by name, and a line that is no
# gate-level netlist must stop the check (exit 2)
COPY_CASES := pass:0: merged:1:u_counter.u_copy*.held unparsed:2:
copy_case = python3 scripts/copy_check.py tests/cases/copy_check_$(1).v --top copy_case \
  --liberty tests/cases/copy_check_cells.lib > build/checks/copy_check/$(1).log 2>&1

copy-check-rejects:
	@mkdir -p $(CHECKS_ROOT)/build/checks/copy_check
	@cd $(CHECKS_ROOT) && set -f && failures=0; for case in $(COPY_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; triple=$${rest#*:}; \
	  $(call copy_case,$$name); status=$$?; tail -1 build/checks/copy_check/$$name.log; \
	  if [ $$status -eq $$expected ] && { [ -z "$$triple" ] || grep "^FAIL: " build/checks/copy_check/$$name.log | grep -qF "$$triple"; }; \
	  then echo "PASS: the check ended $$name with exit $$status$${triple:+, naming $$triple}"; \
	  else echo "FAIL: the check ended $$name with exit $$status, not $$expected$${triple:+ naming $$triple}"; \
	    failures=$$((failures + 1)); fi; \
	done; [ $$failures -eq 0 ]
