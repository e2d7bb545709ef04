# lpm_cluster floorplan, grid, placement, clock tree, routing, GDS and their checks

TILE_VIEW_DIR ?= $(BUILD)/lpm_tile/views
TILE_LEF ?= $(TILE_VIEW_DIR)/lpm_tile.lef
TILE_LIBERTY ?= $(TILE_VIEW_DIR)/lpm_tile_slow.lib
TILE_LIBERTY_FAST ?= $(TILE_VIEW_DIR)/lpm_tile_fast.lib
TILE_GDS ?= $(BUILD)/lpm_tile/final.gds
BUMP_TABLE ?= flow/bumps/lpm_cluster.bumps.csv
POWER_SOURCES ?= flow/bumps/lpm_cluster.sources.toml
export TILE_LEF TILE_LIBERTY TILE_LIBERTY_FAST TILE_GDS BUMP_TABLE

SDC_lpm_cluster ?= $(shell sed -n 's/^set sdc_file //p' flow/lpm_cluster.cfg.tcl)
TOP_SETTINGS = $(call OPENROAD_INPUTS,lpm_cluster) flow/top/settings.tcl
TOP_BACKEND = $(TOP_SETTINGS) flow/top/backend.tcl
TOP := $(BUILD)/lpm_cluster
TOP_MODE_SDC = constraints/lpm_cluster.shift.sdc constraints/lpm_cluster.func_scan.sdc constraints/lpm_cluster.tile_ties.sdc

.PHONY: floorplan-top pdn-top place-top report-top check-top-floorplan bumps-top ir-top flat-timing-top \
  cts-top grt-top route-top route-fix-top eco-wires-top eco-top finish-top gds-top top

floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
report-top: $(TOP)/reports/place_monitor.png
check-top-floorplan: $(TOP)/reports/floorplan_targets.rpt
cts-top: $(TOP)/cts.odb
grt-top: $(TOP)/grt.odb
route-top: $(TOP)/route.odb
eco-wires-top: $(TOP)/eco_wires.odb
eco-top: $(TOP)/eco.odb
finish-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# the cluster from its netlist to GDS
top: gds-top $(TOP)/reports/final.png

# The tile views are prerequisites of the top stages, so a top stage first
# builds the tile through routing and views when they are missing or stale.
# With the views pointed elsewhere, it stops on a missing file instead.
$(eval $(call stage_hash,lpm_cluster,floorplan,$(TOP_SETTINGS) flow/top/floorplan.tcl flow/top/tiles.tcl flow/top/pins.tcl flow/scan_replace.tcl $(BUMP_TABLE) $(TILE_LEF) $(TOP)/synth.v))
$(eval $(call stage_hash,lpm_cluster,pdn,$(TOP_SETTINGS) flow/top/pdn.tcl $(BUMP_TABLE) $(TOP)/floorplan.odb))
$(eval $(call stage_hash,lpm_cluster,place,$(TOP_SETTINGS) flow/top/place.tcl flow/top/tile_pin_registers.tcl flow/top/spine_repeaters.tcl flow/scan_stitch.tcl $(SDC_lpm_cluster) $(TILE_LIBERTY) $(TOP)/pdn.odb))
$(eval $(call stage_hash,lpm_cluster,place_report,$(TOP_SETTINGS) flow/top/place_report.tcl $(TILE_LIBERTY) $(TOP)/place.odb))
$(eval $(call stage_hash,lpm_cluster,floorplan_targets,flow/top/check_floorplan.tcl $(BUMP_TABLE) $(POWER_SOURCES) $(TOP)/place.odb))

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/floorplan)

$(TOP)/pdn.odb: $(TOP)/pdn.hash
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/pdn)

$(TOP)/place.odb: $(TOP)/place.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/place)

$(TOP)/reports/place_monitor.png: $(TOP)/place_report.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/place_report)

# clock trees, routing and fill, timed with both corners' tile views
$(eval $(call stage_hash,lpm_cluster,cts,$(TOP_BACKEND) flow/top/cts.tcl flow/top/clock_structure.tcl flow/top/clock_vt.tcl flow/top/clock_balance.tcl flow/clock_leaves.tcl $(SDC_lpm_cluster) $(TOP_MODE_SDC) $(TILE_LIBERTY) $(TILE_LIBERTY_FAST) $(TOP)/place.odb))
$(eval $(call stage_hash,lpm_cluster,grt,$(TOP_BACKEND) flow/top/grt.tcl flow/top/hold_pad.tcl flow/top/clock_balance.tcl flow/top/port_balance.tcl flow/clock_leaves.tcl $(SDC_lpm_cluster) $(TOP_MODE_SDC) $(TILE_LIBERTY) $(TILE_LIBERTY_FAST) $(TOP)/cts.odb))
$(eval $(call stage_hash,lpm_cluster,route,$(TOP_BACKEND) flow/top/route.tcl flow/top/route_markers.tcl $(TOP)/grt.odb))
$(eval $(call stage_hash,lpm_cluster,extract,$(TOP_BACKEND) flow/extract.tcl flow/final_checks.tcl $(TOP)/route.odb))
# TOP_WIRE_ECO_SCOPE=hold keeps the wire ECO to its hold pads (flow/top/eco_wires.tcl),
# all adds its clock and design-rule steps; the scope is part of the stage's hash.
TOP_WIRE_ECO_SCOPE ?= hold
$(eval $(call stage_hash,lpm_cluster,eco_wires,$(TOP_BACKEND) flow/top/eco_wires.tcl flow/top/clock_balance.tcl flow/clock_leaves.tcl flow/top/hold_pad.tcl flow/top/route_markers.tcl flow/final_checks.tcl $(SDC_lpm_cluster) constraints/lpm_cluster.func_scan.sdc constraints/lpm_cluster.tile_ties.sdc $(TILE_LIBERTY) $(TILE_LIBERTY_FAST) $(TOP)/route.odb $(TOP)/route.spef,eco_wires_scope=$(TOP_WIRE_ECO_SCOPE)))
# The swap ECO starts from the route; TOP_WIRE_ECO=1 puts the wire ECO's hold
# pads ahead of it (the global route pads output ports and tile scan inputs too).
TOP_WIRE_ECO ?= 0
TOP_ECO_INPUT := $(if $(filter 1,$(TOP_WIRE_ECO)),eco_wires,route)
TOP_ECO_FILES := $(if $(filter 1,$(TOP_WIRE_ECO)),$(TOP)/eco_wires.odb,$(TOP)/route.odb $(TOP)/route.spef)
$(eval $(call stage_hash,lpm_cluster,eco,$(TOP_BACKEND) flow/top/eco.tcl flow/top/vt_swap.tcl flow/final_checks.tcl $(SDC_lpm_cluster) constraints/lpm_cluster.func_scan.sdc constraints/lpm_cluster.tile_ties.sdc $(TILE_LIBERTY) $(TILE_LIBERTY_FAST) $(TOP_ECO_FILES)))
$(eval $(call stage_hash,lpm_cluster,finish,$(TOP_BACKEND) flow/top/finish.tcl flow/top/clock_vt.tcl flow/top/port_spread.tcl flow/final_checks.tcl $(SDC_lpm_cluster) constraints/lpm_cluster.func_scan.sdc constraints/lpm_cluster.tile_ties.sdc $(TILE_LIBERTY) $(TILE_LIBERTY_FAST) $(TOP)/eco.odb))

# picture of the routed cluster
$(eval $(call stage_hash,lpm_cluster,final_report,flow/common.tcl flow/top/final_report.tcl $(TOP)/final.odb))
$(TOP)/reports/final.png: $(TOP)/final_report.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/final_report)

$(TOP)/cts.odb: $(TOP)/cts.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/cts)

$(TOP)/grt.odb: $(TOP)/grt.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/grt)

# A route that ends with violations keeps route_violations.odb and fails;
# flow/top/route_fix.tcl then reroutes the nets of its markers and writes
# route.odb when clean, so that the stages after it go on as from a clean
# route. The stage fails only if that does not clean it.
TOP_ROUTE_RUN = DESIGN=lpm_cluster BUILD_DIR=$(TOP) SDC_FILE=$(SDC_lpm_cluster) THREADS=$(THREADS) $(PIN) $(NICE) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
$(TOP)/route.odb: $(TOP)/route.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	rm -f $(TOP)/route_violations.odb
	$(TOP_ROUTE_RUN) flow/top/route.tcl > $(TOP)/logs/top/route.log 2>&1 \
	  || { test -f $(TOP)/route_violations.odb && echo "route left violations; rerouting their nets" \
	       && $(TOP_ROUTE_RUN) flow/top/route_fix.tcl > $(TOP)/logs/top/route_fix.log 2>&1; } \
	  || { tail -40 $(TOP)/logs/top/route.log; tail -20 $(TOP)/logs/top/route_fix.log 2>/dev/null; exit 1; }

# The same repair by hand, on a route_violations.odb that a route left.
route-fix-top: | $(LIB_DIR)/.done
	test -f $(TOP)/route_violations.odb
	test ! -f $(TOP)/route.odb
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/route_fix)

# parasitics of the routed top, from a session that saves no database
$(TOP)/route.spef: $(TOP)/extract.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,extract,top/extract)

# clock arrivals, slews, setup and hold mended with new cells on the routed
# database, and the nets that they touch routed again
$(TOP)/eco_wires.odb: $(TOP)/eco_wires.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/eco_wires,,ECO_WIRES_SCOPE=$(TOP_WIRE_ECO_SCOPE))

# setup and hold by threshold-voltage swaps, without new wires
$(TOP)/eco.odb: $(TOP)/eco.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/eco,,ECO_INPUT=$(TOP_ECO_INPUT))

$(TOP)/final.odb: $(TOP)/finish.hash | $(LIB_DIR)/.done
	mkdir -p $(TOP)/logs/top
	$(call run_openroad,lpm_cluster,top/finish)

# layout stream with the tile's own GDS merged in
$(TOP)/final.def: $(TOP)/final.odb ;

$(eval $(call stage_hash,lpm_cluster,gds,flow/top/gds.py $(TOP)/final.def $(TILE_LEF) $(TILE_GDS)))

$(TOP)/final.gds: $(TOP)/gds.hash
	mkdir -p $(TOP)/logs/top
	DESIGN=lpm_cluster BUILD_DIR=$(TOP) $(PIN) $(NICE) klayout -zz -r flow/top/gds.py \
	  > $(TOP)/logs/top/gds.log 2>&1 || { tail -20 $(TOP)/logs/top/gds.log; exit 1; }

$(TOP)/reports/floorplan_targets.rpt: $(TOP)/floorplan_targets.hash
	mkdir -p $(TOP)/reports
	CHECK_DB=$(TOP)/place.odb POWER_SOURCES=$(POWER_SOURCES) $(PIN) $(NICE) \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/check_floorplan.tcl > $@.tmp 2>&1 \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# The bump plan is committed. Rerun this when the tile LEF changes the die,
# then the floorplan checks the table against the die it derives.
bumps-top: $(TILE_LEF)
	python3 flow/bumps/bump_plan.py $$(python3 flow/bumps/die_size.py $(TILE_LEF))

# Static IR at the eight tile sites, on the routed levels unless told otherwise
IR_TILE_DB ?= $(BUILD)/lpm_tile/final.odb
IR_TOP_DB ?= $(TOP)/final.odb
IR_TILE_POWER ?= $(BUILD)/signoff/lpm_tile/power/instances.tsv
IR_TOP_POWER ?= $(BUILD)/signoff/lpm_cluster/power/instances.tsv

ir-top:
	$(PIN) $(NICE) python3 scripts/ir_sites.py --tile-db $(IR_TILE_DB) --top-db $(IR_TOP_DB) \
	  --tile-power $(IR_TILE_POWER) --top-power $(IR_TOP_POWER) --out $(TOP)/ir --threads $(THREADS)

# Flat timing in sta, both modes at both corners
TOP_NETLIST ?= $(TOP)/final.v
TILE_NETLIST ?= $(BUILD)/lpm_tile/final.v
TOP_SPEF ?= $(TOP)/final.spef
TILE_SPEF ?= $(BUILD)/lpm_tile/final.spef
export TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF

# The synchroniser crossings that each level declares to sign-off get hold
# exceptions here too (scripts/flat_crossings.py), since each level's own run
# leaves them out of its hold figures.
FLAT_CROSSINGS := $(TOP)/reports/flat_crossings_tile.sdc $(TOP)/reports/flat_crossings_top.sdc
flat-timing-top:
	mkdir -p $(TOP)/reports
	python3 scripts/flat_crossings.py --config signoff/lpm_tile.toml --netlist $(TILE_NETLIST) --module lpm_tile \
	  $(foreach tile,0 1 2 3 4 5 6 7,--instance u_tile$(tile)) > $(TOP)/reports/flat_crossings_tile.sdc
	python3 scripts/flat_crossings.py --config signoff/lpm_cluster.toml --netlist $(TOP_NETLIST) --module lpm_cluster \
	  > $(TOP)/reports/flat_crossings_top.sdc
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(TOP)/reports FLAT_CROSSINGS="$(FLAT_CROSSINGS)" $(PIN) $(NICE) \
	      sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl \
	      > $(TOP)/reports/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -h "flat_timing" $(TOP)/reports/flat_$${mode}_$${corner}.log \
	      || { echo "FAIL flat_timing $$mode $$corner: no result"; status=1; }; \
	    grep -h "^scan_enable reach" $(TOP)/reports/flat_$${mode}_$${corner}.log || true; \
	  done; \
	done; \
	exit $$status
