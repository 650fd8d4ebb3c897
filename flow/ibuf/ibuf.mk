# -----------------------------------------------------------------------------
# ibuf.mk
# Stages of the top from floorplan to GDS
# -----------------------------------------------------------------------------

TOP_FLOW  := flow/ibuf
TOP_DEPS   = $(COMMON) $(TOP_FLOW)/read.tcl
TOP_VIEWS  = $(PORT_DIR)/ibuf_port.lef
TOP_TIMING = $(PORT_DIR)/ibuf_port_SS.lib $(PORT_DIR)/ibuf_port_TT.lib $(PORT_DIR)/ibuf_port_FF.lib
OPENROAD  ?= openroad
GDS_MERGE ?= QT_QPA_PLATFORM=offscreen klayout -zz

# The stage scripts take their results folder and the partition's views from
# here, so that BUILD can point elsewhere
export IBUF_RESULTS = $(TOP_DIR)
export PORT_VIEWS   = $(PORT_DIR)

.PHONY: floorplan-top place-top cts-top route-top final-top gds-top eco-top \
        bumps-top drop-top image-top

floorplan-top: $(TOP_DIR)/4_grid.odb
place-top: $(TOP_DIR)/8_place.def
cts-top: $(TOP_DIR)/10_repair.def
route-top: $(TOP_DIR)/14_fill.def
final-top: $(TOP_DIR)/final.def $(TOP_DIR)/reports/final_SS.timing.txt $(TOP_DIR)/reports/final_FF.timing.txt
gds-top: $(TOP_DIR)/final.gds
eco-top: $(TOP_DIR)/15_eco.def
bumps-top: $(TOP_FLOW)/bumps.toml
drop-top: $(TOP_DIR)/reports/drop_VSS.csv
image-top: $(TOP_DIR)/reports/8_place.png $(TOP_DIR)/reports/final.png

# -----------------------------------------------------------------------------
# Stages, one session each
# -----------------------------------------------------------------------------

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth.v $(TOP_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/plan.tcl $(TOP_DEPS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(call pnr_stage,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log)

$(TOP_DIR)/2_macros.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/plan.tcl $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/macros.tcl,$(TOP_DIR)/logs/2_macros.log)

$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/2_macros.odb $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/plan.tcl $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/pins.tcl,$(TOP_DIR)/logs/3_pins.log)

$(TOP_DIR)/4_grid.odb: $(TOP_DIR)/3_pins.odb $(TOP_FLOW)/grid.tcl $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/grid.tcl,$(TOP_DIR)/logs/4_grid.log)

$(TOP_DIR)/5_scan.odb: $(TOP_DIR)/4_grid.odb $(TOP_FLOW)/scan_swap.tcl flow/scan/swap.tcl $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/scan_swap.tcl,$(TOP_DIR)/logs/5_scan.log)

$(TOP_DIR)/6_global.odb: $(TOP_DIR)/5_scan.odb $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/constraints.tcl constraints/ibuf.sdc $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/global_place.tcl,$(TOP_DIR)/logs/6_global.log)

$(TOP_DIR)/7_stitch.odb: $(TOP_DIR)/6_global.odb $(TOP_FLOW)/stitch.tcl flow/scan/stitch.tcl $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/stitch.tcl,$(TOP_DIR)/logs/7_stitch.log)

$(TOP_DIR)/8_place.odb $(TOP_DIR)/8_place.def &: $(TOP_DIR)/7_stitch.odb $(TOP_TIMING) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/paths.tcl $(TOP_FLOW)/plan.tcl $(TOP_FLOW)/constraints.tcl constraints/ibuf.sdc $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/logs/8_place.log)

# Clock tree and schedule, then setup repair with the tree's port budgets
TOP_CLOCKS = $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/schedule.tcl doc/skew_schedule.tsv $(TOP_FLOW)/constraints.tcl constraints/ibuf.sdc

$(TOP_DIR)/9_cts.odb $(TOP_DIR)/9_cts.def &: $(TOP_DIR)/8_place.odb $(TOP_FLOW)/cts.tcl flow/scan/order.tcl $(TOP_CLOCKS) $(TOP_TIMING) $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/cts.tcl,$(TOP_DIR)/logs/9_cts.log)

$(TOP_DIR)/10_repair.odb $(TOP_DIR)/10_repair.def &: $(TOP_DIR)/9_cts.odb $(TOP_FLOW)/repair.tcl $(TOP_CLOCKS) $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/repair.tcl,$(TOP_DIR)/logs/10_repair.log)

# Global route with the schedule's trims, hold at both corners, detailed
# route and fill
$(TOP_DIR)/11_groute.odb $(TOP_DIR)/11_groute.def &: $(TOP_DIR)/10_repair.odb $(TOP_FLOW)/global_route.tcl $(TOP_CLOCKS) $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/global_route.tcl,$(TOP_DIR)/logs/11_groute.log)

$(TOP_DIR)/12_hold.odb $(TOP_DIR)/12_hold.def &: $(TOP_DIR)/11_groute.odb $(TOP_FLOW)/hold.tcl $(TOP_CLOCKS) $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/hold.tcl,$(TOP_DIR)/logs/12_hold.log)

$(TOP_DIR)/13_droute.odb $(TOP_DIR)/13_droute.def &: $(TOP_DIR)/12_hold.odb $(TOP_FLOW)/detail_route.tcl $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/detail_route.tcl,$(TOP_DIR)/logs/13_droute.log)

$(TOP_DIR)/14_fill.odb $(TOP_DIR)/14_fill.def &: $(TOP_DIR)/13_droute.odb $(TOP_FLOW)/fill.tcl $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/fill.tcl,$(TOP_DIR)/logs/14_fill.log)

# Routed ECO: hold with its margin and the schedule's trims, on the flow's
# own extraction, in rounds of repair, routing and extraction
$(TOP_DIR)/15_eco.odb $(TOP_DIR)/15_eco.def &: $(TOP_DIR)/14_fill.odb $(TOP_FLOW)/eco.tcl $(TOP_CLOCKS) $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/15_eco.log)

# Final database, DEF and netlist from the ECO; then each corner's reports
# in a session of its own
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def &: $(TOP_DIR)/15_eco.odb $(TOP_FLOW)/final.tcl $(TOP_DEPS)
	$(call pnr_stage,$(TOP_FLOW)/final.tcl,$(TOP_DIR)/logs/16_final.log)

$(TOP_DIR)/reports/final_%.timing.txt: $(TOP_DIR)/final.odb $(TOP_FLOW)/report_corner.tcl $(TOP_FLOW)/cells.tcl $(TOP_CLOCKS)
	CORNER=$* IBUF_STAGE=final $(call pnr_stage,$(TOP_FLOW)/report_corner.tcl,$(TOP_DIR)/logs/16_final_$*.log)

# GDS: the top's DEF with the cells' and the partition's layouts; the SRAMs
# have none in the kit and stay black boxes
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_FLOW)/gds.py $(PORT_DIR)/final.gds
	$(GDS_MERGE) -rd def_file=$(TOP_DIR)/final.def -rd out=$@ -rd port_gds=$(PORT_DIR)/final.gds \
	  -r $(TOP_FLOW)/gds.py > $(TOP_DIR)/logs/17_gds.log 2>&1

# -----------------------------------------------------------------------------
# Bumps, drop estimate and picture
# -----------------------------------------------------------------------------

# The feed point list is committed, so that sign-off can name it; it is
# written again whenever the grid changes.
$(TOP_FLOW)/bumps.toml $(TOP_DIR)/bumps_VDD.vsrc $(TOP_DIR)/bumps_VSS.vsrc &: $(TOP_DIR)/4_grid.odb $(TOP_FLOW)/bumps.tcl
	$(call pnr_stage,$(TOP_FLOW)/bumps.tcl,$(TOP_DIR)/logs/bumps.log)

$(TOP_DIR)/reports/drop_VSS.csv: $(TOP_DIR)/4_grid.odb $(TOP_DIR)/bumps_VSS.vsrc $(TOP_FLOW)/drop.tcl
	$(call pnr_stage,$(TOP_FLOW)/drop.tcl,$(TOP_DIR)/logs/drop.log)

$(TOP_DIR)/reports/%.png: $(TOP_DIR)/%.def $(TOP_FLOW)/image.tcl
	IBUF_STAGE=$* IBUF_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit $(TOP_FLOW)/image.tcl > $(TOP_DIR)/logs/image_$*.log 2>&1
