# -----------------------------------------------------------------------------
# Makefile
# Build flow of Hippocampus-IBUF
# -----------------------------------------------------------------------------

include tools/tools.mk

BUILD    := build
PORT_DIR := $(BUILD)/ibuf_port
TOP_DIR  := $(BUILD)/ibuf

RTL      := $(wildcard rtl/*.sv)
PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ibuf_port.json"))["files"]))')
COMMON   := $(wildcard flow/common/*.tcl)

export FLOW_HOME THREADS

.PHONY: signoff-top measure handoff xprop-routed scan-sim-routed
.PHONY: all synth synth-port synth-top floorplan floorplan-port place place-port \
        cts-port route-port final-port gds-port image-port signoff-port \
        timing-port abstract-port early early-port early-top bench model \
        cts route final gds signoff clean-port

all: place

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: synth-port synth-top
synth-port: $(PORT_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

$(PORT_DIR)/synth.v: $(PORT_RTL) tools/synth.tcl constraints/ibuf_port.sdc
	@mkdir -p $(PORT_DIR)/logs
	$(SYNTH_RUN) ibuf_port $(PORT_DIR) > $(PORT_DIR)/logs/synth.log 2>&1

# The top takes the partition's timing view when there is one, else a black box
$(TOP_DIR)/synth.v: $(RTL) tools/synth.tcl constraints/ibuf.sdc $(wildcard $(PORT_DIR)/ibuf_port_SS.lib)
	@mkdir -p $(TOP_DIR)/logs
	$(SYNTH_RUN) ibuf $(TOP_DIR) > $(TOP_DIR)/logs/synth.log 2>&1

# -----------------------------------------------------------------------------
# Port partition, one session a stage
# -----------------------------------------------------------------------------

PORT_FLOW := flow/ibuf_port
PORT_DEPS  = $(COMMON) constraints/ibuf_port.sdc

# The stage scripts read and write their databases here
export PORT_RESULTS := $(PORT_DIR)

floorplan-port: $(PORT_DIR)/2_power.odb
place-port: $(PORT_DIR)/6_place.def
abstract-port: $(PORT_DIR)/ibuf_port.lef $(PORT_DIR)/ibuf_port_SS.lib $(PORT_DIR)/ibuf_port_TT.lib $(PORT_DIR)/ibuf_port_FF.lib

$(PORT_DIR)/1_floorplan.odb: $(PORT_DIR)/synth.v $(PORT_FLOW)/floorplan.tcl $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/floorplan.tcl,$(PORT_DIR)/logs/1_floorplan.log)

$(PORT_DIR)/2_power.odb: $(PORT_DIR)/1_floorplan.odb $(PORT_FLOW)/power.tcl $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/power.tcl,$(PORT_DIR)/logs/2_power.log)

$(PORT_DIR)/3_scan.odb: $(PORT_DIR)/2_power.odb $(PORT_FLOW)/scan_swap.tcl flow/scan/swap.tcl $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/scan_swap.tcl,$(PORT_DIR)/logs/3_scan.log)

$(PORT_DIR)/4_global.odb: $(PORT_DIR)/3_scan.odb $(PORT_FLOW)/global_place.tcl $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/global_place.tcl,$(PORT_DIR)/logs/4_global.log)

$(PORT_DIR)/5_stitch.odb: $(PORT_DIR)/4_global.odb $(PORT_FLOW)/stitch.tcl flow/scan/stitch.tcl $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/stitch.tcl,$(PORT_DIR)/logs/5_stitch.log)

$(PORT_DIR)/6_place.odb $(PORT_DIR)/6_place.def &: $(PORT_DIR)/5_stitch.odb $(PORT_FLOW)/place.tcl $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/place.tcl,$(PORT_DIR)/logs/6_place.log)

# Clock trees, then hold repair at both corners
cts-port: $(PORT_DIR)/8_repair.odb
route-port: $(PORT_DIR)/11_eco.odb
final-port: $(PORT_DIR)/final.def $(PORT_DIR)/reports/final_SS.timing.txt \
            $(PORT_DIR)/reports/final_FF.timing.txt $(PORT_DIR)/reports/final_TT.timing.txt
gds-port: $(PORT_DIR)/final.gds
image-port: $(PORT_DIR)/reports/final.png

OPENROAD ?= openroad
KLAYOUT  ?= klayout

PORT_REPORTS = $(PORT_FLOW)/clock_report.tcl $(PORT_FLOW)/share_report.tcl
PORT_MULTI   = $(PORT_FLOW)/corners.tcl $(PORT_FLOW)/hold_cells.tcl $(PORT_REPORTS)

$(PORT_DIR)/7_cts.odb: $(PORT_DIR)/6_place.odb $(PORT_FLOW)/cts.tcl flow/scan/order.tcl $(PORT_REPORTS) $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/cts.tcl,$(PORT_DIR)/logs/7_cts.log)

$(PORT_DIR)/8_repair.odb: $(PORT_DIR)/7_cts.odb $(PORT_FLOW)/repair.tcl $(PORT_MULTI) $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/repair.tcl,$(PORT_DIR)/logs/8_repair.log)

$(PORT_DIR)/9_groute.odb: $(PORT_DIR)/8_repair.odb $(PORT_FLOW)/global_route.tcl $(PORT_MULTI) $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/global_route.tcl,$(PORT_DIR)/logs/9_groute.log)

$(PORT_DIR)/10_route.odb: $(PORT_DIR)/9_groute.odb $(PORT_FLOW)/detail_route.tcl $(PORT_FLOW)/extract.tcl $(PORT_MULTI) $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/detail_route.tcl,$(PORT_DIR)/logs/10_route.log)

# The last misses are repaired on the routed database
$(PORT_DIR)/11_eco.odb: $(PORT_DIR)/10_route.odb $(PORT_FLOW)/eco.tcl $(PORT_FLOW)/extract.tcl $(PORT_MULTI) $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/eco.tcl,$(PORT_DIR)/logs/11_eco.log)

$(PORT_DIR)/final.odb $(PORT_DIR)/final.def &: $(PORT_DIR)/11_eco.odb $(PORT_FLOW)/fill.tcl $(PORT_DEPS)
	$(call pnr_stage,$(PORT_FLOW)/fill.tcl,$(PORT_DIR)/logs/12_fill.log)

# Final timing, one session a corner
$(PORT_DIR)/reports/final_%.timing.txt: $(PORT_DIR)/final.odb $(PORT_FLOW)/final_report.tcl $(PORT_FLOW)/extract.tcl $(PORT_REPORTS) $(PORT_DEPS)
	CORNER=$* $(call pnr_stage,$(PORT_FLOW)/final_report.tcl,$(PORT_DIR)/logs/13_final_$*.log)

# Stream and merge with the kit's cell layouts
$(PORT_DIR)/final.gds: $(PORT_DIR)/final.def $(PORT_FLOW)/gds.py
	$(KLAYOUT) -b -rd def_file=$(PORT_DIR)/final.def -rd gds_file=$@ -r $(PORT_FLOW)/gds.py > $(PORT_DIR)/logs/14_gds.log 2>&1

$(PORT_DIR)/reports/final.png: $(PORT_DIR)/final.def $(PORT_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit $(PORT_FLOW)/image.tcl > $(PORT_DIR)/logs/15_image.log 2>&1

# Abstract for the top from the routed partition: LEF and a timing view per corner
$(PORT_DIR)/ibuf_port.lef: $(PORT_DIR)/final.odb $(PORT_FLOW)/abstract_lef.tcl
	$(call pnr_stage,$(PORT_FLOW)/abstract_lef.tcl,$(PORT_DIR)/logs/16_abstract_lef.log)

$(PORT_DIR)/ibuf_port_%.lib: $(PORT_DIR)/final.odb $(PORT_FLOW)/abstract_lib.tcl $(PORT_FLOW)/extract.tcl $(PORT_DEPS)
	CORNER=$* $(call pnr_stage,$(PORT_FLOW)/abstract_lib.tcl,$(PORT_DIR)/logs/16_abstract_$*.log)

# Sign-off of the partition, all checks or timing alone
signoff-port: $(PORT_DIR)/final.def $(PORT_DIR)/final.gds
	signoff run signoff/ibuf_port.toml --record --out $(BUILD)/so_port_full

timing-port: $(PORT_DIR)/final.def
	signoff run signoff/ibuf_port.toml --only slack,electrical --out $(BUILD)/so_port_timing

clean-port:
	rm -rf $(PORT_DIR)/*.odb $(PORT_DIR)/*.def $(PORT_DIR)/*.spef $(PORT_DIR)/*.gds \
	  $(PORT_DIR)/*.lef $(PORT_DIR)/*.lib $(PORT_DIR)/reports

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

# The top's floorplan, grid and placement live in flow/ibuf/ibuf.mk. It takes
# $(TOP_DIR)/synth.v, constraints/ibuf.sdc and the partition's abstract
# (abstract-port) from here, and defines floorplan-top and place-top.
-include flow/ibuf/ibuf.mk

ifeq ($(wildcard flow/ibuf/ibuf.mk),)
floorplan-top place-top:
	@echo "$@: the top's flow (flow/ibuf/ibuf.mk) is not written yet" >&2; exit 1
endif

floorplan: floorplan-port floorplan-top
place: place-port place-top

# Worst slack and failing endpoints of each core_clk path class at SS, on
# the placed levels, or on any stage's database given as CLASS_PORT_DB and
# CLASS_TOP_DB; a routed one is timed on the SS parasitics given as
# CLASS_PORT_SPEF and CLASS_TOP_SPEF (a sign-off run's)
CLASS_PORT_DB   ?= $(PORT_DIR)/6_place.odb
CLASS_TOP_DB    ?= $(TOP_DIR)/8_place.odb
CLASS_PORT_SPEF ?=
CLASS_TOP_SPEF  ?=

.PHONY: path-classes

path-classes:
	@mkdir -p $(BUILD)/classes
	CLASS_LEVEL=ibuf_port CLASS_DB=$(CLASS_PORT_DB) CLASS_SPEF=$(CLASS_PORT_SPEF) CLASS_OUT=$(BUILD)/classes/ibuf_port.txt \
	  $(PNR_RUN) -log $(BUILD)/classes/ibuf_port.log scripts/path_classes.tcl > /dev/null
	CLASS_LEVEL=ibuf CLASS_DB=$(CLASS_TOP_DB) CLASS_SPEF=$(CLASS_TOP_SPEF) CLASS_OUT=$(BUILD)/classes/ibuf.txt \
	  $(PNR_RUN) -log $(BUILD)/classes/ibuf.log scripts/path_classes.tcl > /dev/null
	cat $(BUILD)/classes/ibuf_port.txt $(BUILD)/classes/ibuf.txt

# -----------------------------------------------------------------------------
# Early sign-off, each run in its own folder
# -----------------------------------------------------------------------------

early: early-port early-top

early-port: $(PORT_DIR)/6_place.def
	signoff run signoff/ibuf_port.toml --early $(PORT_DIR)/6_place.def --out $(BUILD)/so_early_port

early-top: $(TOP_DIR)/synth.v
	signoff run signoff/ibuf.toml --early $(TOP_DIR)/synth.v --out $(BUILD)/so_early_top

# -----------------------------------------------------------------------------
# Bench and model
# -----------------------------------------------------------------------------

BENCH_RUNNER := tb/run_bench.sh

bench:
	@if [ ! -x $(BENCH_RUNNER) ]; then echo "bench: $(BENCH_RUNNER) is not written yet" >&2; exit 1; fi
	$(BENCH_RUNNER)

model:
	$(MAKE) -C model

# One build and a run folder a period. Every period runs even after a failure,
# and the target fails if any run failed.
BENCH_PERIODS     := 0.8 0.9 1.0
BENCH_PERIODS_DIR := $(BUILD)/bench_periods

.PHONY: bench-periods

bench-periods:
	@status=0; \
	for period in $(BENCH_PERIODS); do \
	  echo "bench at a core period of $$period ns"; \
	  BENCH_BUILD=$(BENCH_PERIODS_DIR) BENCH_RUN=$(BENCH_PERIODS_DIR)/$$period BENCH_PERIOD_NS=$$period \
	    $(BENCH_RUNNER) || status=1; \
	done; \
	exit $$status

# The fill rule's band narrowed to 2 rows must fail run admission with the
# fill sweep's figure above the 0.8 ns window's maximum of 2.9 (interface
# specification, section 7.3). A bench that does not build or prints no
# figure has no verdict (exit 2).
BAND_FAULT := $(BUILD)/band_2

.PHONY: band-fault

band-fault: tests/cases/band_2.patch
	rm -rf $(BAND_FAULT) && mkdir -p $(BAND_FAULT)/tests
	cp -r rtl tb design.json $(BAND_FAULT)/ && cp -r tests/cases $(BAND_FAULT)/tests/
	patch -d $(BAND_FAULT) -p0 --no-backup-if-mismatch -s < tests/cases/band_2.patch
	@$(call expect_fail,bash -c 'status=0; BENCH_BUILD=$(abspath $(BAND_FAULT))/bench $(BAND_FAULT)/tb/run_bench.sh admission || status=$$?; \
	  figure=$$(sed -n "s/^FIGURE fill_changes_per_1000 //p" $(BAND_FAULT)/bench/admission.log); \
	  [ -n "$$figure" ] || exit 2; echo "band of 2 rows: fill_changes_per_1000 $$figure"; \
	  awk -v figure=$$figure "BEGIN { exit !(figure > 2.9) }" && exit $$status; exit 0')

# -----------------------------------------------------------------------------
# Fill status unit bench
# -----------------------------------------------------------------------------

FILL_BENCH   := tb/unit/run_fill_status.sh
FILL_PERIODS := design 1.0
FILL_FAULT   := $(BUILD)/unit_fill_fault
FILL_CASES   := 23 25 level_reset_0 held_not_forced release20_logic
FILL_FAULTS  := $(addprefix fill-status-fault-,$(FILL_CASES))

.PHONY: fill-status-bench fill-status-fault $(FILL_FAULTS)

# One build and a run a period: the design's core period ("design", core_clk's
# period_ns in design.json) and 1.0 ns, each with its own log in
# build/unit_fill
fill-status-bench:
	$(FILL_BENCH) $(FILL_PERIODS)

# The band moved to 23 and to 25 rows, the level reset to 0 or the band held
# but not forced for a disabled port, and the fill logic without the
# disabled-port pause (release 2.0's logic behind the cfg_enable pin), must
# each fail the unit bench at every period of FILL_PERIODS (exit 1). A fault
# that fails at one period only (exit 3) is a miss, and a bench that does
# not build or a run that prints no verdict (exit 2) is no catch.
fill-status-fault: $(FILL_FAULTS)

$(FILL_FAULTS): fill-status-fault-%: tests/cases/fill_%.patch
	rm -rf $(FILL_FAULT)_$* && mkdir -p $(FILL_FAULT)_$*
	cp -r rtl tb design.json $(FILL_FAULT)_$*/
	patch -d $(FILL_FAULT)_$* -p0 --no-backup-if-mismatch -s < tests/cases/fill_$*.patch
	@$(call expect_fail,UNIT_BUILD=$(abspath $(FILL_FAULT)_$*)/bench $(FILL_FAULT)_$*/$(FILL_BENCH) $(FILL_PERIODS))

# -----------------------------------------------------------------------------
# Closing beat bench
# -----------------------------------------------------------------------------

CLOSE_BENCH  := tb/unit/run_close.sh
CLOSE_FAULT  := $(BUILD)/unit_close_fault
CLOSE_CASES  := one_word
CLOSE_FAULTS := $(addprefix close-fault-,$(CLOSE_CASES))

.PHONY: close-bench close-fault $(CLOSE_FAULTS)

# The closing beat of a frame that rx_rst_n1 cuts after its first word, on a
# stored port with a word in P (design review H2), on the whole design with
# the RTL's assertions, at the design's core period (core_clk's period_ns in
# design.json), log in build/unit_close
close-bench:
	$(CLOSE_BENCH)

# A closing beat of one word, W alone with start and end, must fail the bench
# (exit 1). A bench that does not build or prints no verdict (exit 2) is no
# catch.
close-fault: $(CLOSE_FAULTS)

$(CLOSE_FAULTS): close-fault-%: tests/cases/close_%.patch
	rm -rf $(CLOSE_FAULT)_$* && mkdir -p $(CLOSE_FAULT)_$*
	cp -r rtl tb design.json $(CLOSE_FAULT)_$*/
	patch -d $(CLOSE_FAULT)_$* -p0 --no-backup-if-mismatch -s < tests/cases/close_$*.patch
	@$(call expect_fail,UNIT_BUILD=$(abspath $(CLOSE_FAULT)_$*)/bench $(CLOSE_FAULT)_$*/$(CLOSE_BENCH))

# -----------------------------------------------------------------------------
# Read buffer unit bench
# -----------------------------------------------------------------------------

READ_BUFFER_BENCH  := tb/unit/run_read_buffer.sh
READ_BUFFER_SEEDS  := 1 2 3 4 5
READ_BUFFER_FAULT  := $(BUILD)/unit_read_buffer_fault
READ_BUFFER_CASES  := ready_pop
READ_BUFFER_FAULTS := $(addprefix read-buffer-fault-,$(READ_BUFFER_CASES))

.PHONY: read-buffer-bench read-buffer-fault $(READ_BUFFER_FAULTS)

# The read buffer in lockstep with release 2.1's, on random traffic of each
# seed and the directed moves of the head into half 1 of the next slot, one
# build and a log a seed in build/unit_read_buffer
read-buffer-bench:
	$(READ_BUFFER_BENCH) $(READ_BUFFER_SEEDS)

# Ready after a pop into half 1 of the next slot taken as two slots held
# must fail the bench (exit 1). A bench that does not build or prints no
# verdict (exit 2) is no catch.
read-buffer-fault: $(READ_BUFFER_FAULTS)

$(READ_BUFFER_FAULTS): read-buffer-fault-%: tests/cases/read_buffer_%.patch
	rm -rf $(READ_BUFFER_FAULT)_$* && mkdir -p $(READ_BUFFER_FAULT)_$*
	cp -r rtl tb $(READ_BUFFER_FAULT)_$*/
	patch -d $(READ_BUFFER_FAULT)_$* -p0 --no-backup-if-mismatch -s < tests/cases/read_buffer_$*.patch
	@$(call expect_fail,UNIT_BUILD=$(abspath $(READ_BUFFER_FAULT)_$*)/bench $(READ_BUFFER_FAULT)_$*/$(READ_BUFFER_BENCH) $(READ_BUFFER_SEEDS))

# -----------------------------------------------------------------------------
# Admission bench
# -----------------------------------------------------------------------------

ADMISSION_BENCH   := tb/unit/run_admission.sh
ADMISSION_PERIODS := design 1.0
ADMISSION_FAULT   := $(BUILD)/unit_admission_fault
ADMISSION_CASES   := flight_four
ADMISSION_FAULTS  := $(addprefix admission-fault-,$(ADMISSION_CASES))

.PHONY: admission-bench admission-fault $(ADMISSION_FAULTS)

# A frame that finds region_free less the beats in flight exactly at the
# threshold is admitted, whichever cycle from the last beat of the frame
# before to well after region_free counts it decides it, with one row less
# (every frame dropped) and one row more as controls. The partition alone
# at FIFO depths 6 and 10 and at each period of ADMISSION_PERIODS, one log a
# run in build/unit_admission
admission-bench:
	$(ADMISSION_BENCH) $(ADMISSION_PERIODS)

# Release 3.0's count of beats in flight, which holds each beat one edge
# too long, must fail the bench at every period of ADMISSION_PERIODS (exit
# 1 at each). A bench that does not build or prints no verdict (exit 2) is
# no catch.
admission-fault: $(ADMISSION_FAULTS)

$(ADMISSION_FAULTS): admission-fault-%: tests/cases/admission_%.patch
	rm -rf $(ADMISSION_FAULT)_$* && mkdir -p $(ADMISSION_FAULT)_$*
	cp -r rtl tb design.json $(ADMISSION_FAULT)_$*/
	patch -d $(ADMISSION_FAULT)_$* -p0 --no-backup-if-mismatch -s < tests/cases/admission_$*.patch
	@for period in $(ADMISSION_PERIODS); do \
	  $(call expect_fail,UNIT_BUILD=$(abspath $(ADMISSION_FAULT)_$*)/bench $(ADMISSION_FAULT)_$*/$(ADMISSION_BENCH) $$period); \
	done

# -----------------------------------------------------------------------------
# APB reset bench
# -----------------------------------------------------------------------------

APB_RESET_BENCH  := tb/unit/run_apb_reset.sh
APB_RESET_FAULT  := $(BUILD)/unit_apb_reset_fault
APB_RESET_CASES  := async
APB_RESET_FAULTS := $(addprefix apb-reset-fault-,$(APB_RESET_CASES))

.PHONY: apb-reset-bench apb-reset-fault $(APB_RESET_FAULTS)

# APB responses while core_rst_n or preset_n falls in a wait cycle of a
# counter read or in the access phase of a CTRL read, swept over 2 to 8 ns
# after the pclk edge: apb_pready, apb_pslverr and apb_prdata change only at
# pclk rising edges, and a cut counter read ends with apb_pslverr and
# apb_prdata 0. Whole design with the RTL's assertions, at the design's core
# period (core_clk's period_ns in design.json), log in build/unit_apb_reset
apb-reset-bench:
	$(APB_RESET_BENCH)

# Release 3.0's pclk reset synchronizers, which clear at the fall of their
# pin, must fail the bench (exit 1). A bench that does not build or prints
# no verdict (exit 2) is no catch.
apb-reset-fault: $(APB_RESET_FAULTS)

$(APB_RESET_FAULTS): apb-reset-fault-%: tests/cases/apb_reset_%.patch
	rm -rf $(APB_RESET_FAULT)_$* && mkdir -p $(APB_RESET_FAULT)_$*
	cp -r rtl tb design.json $(APB_RESET_FAULT)_$*/
	patch -d $(APB_RESET_FAULT)_$* -p0 --no-backup-if-mismatch -s < tests/cases/apb_reset_$*.patch
	@$(call expect_fail,UNIT_BUILD=$(abspath $(APB_RESET_FAULT)_$*)/bench $(APB_RESET_FAULT)_$*/$(APB_RESET_BENCH))

# -----------------------------------------------------------------------------
# MAC bus isolation bench
# -----------------------------------------------------------------------------

ISOLATION_BENCH  := tb/unit/run_isolation.sh
ISOLATION_FAULT  := $(BUILD)/unit_isolation_fault
ISOLATION_CASES  := open
ISOLATION_FAULTS := $(addprefix isolation-fault-,$(ISOLATION_CASES))

.PHONY: isolation-bench isolation-fault $(ISOLATION_FAULTS)

# The MAC data and sideband at the pins of every partition, with each MAC
# driving random values in words and idle cycles: all 0 while rx_valid is
# 0 and the MAC's own values while it is 1, at every rx edge and after every
# change of the bus. Whole design with the RTL's assertions, at the design's
# core period (core_clk's period_ns in design.json), log in
# build/unit_isolation
isolation-bench:
	$(ISOLATION_BENCH)

# rx3_bytes wired past u_rx_isolate3, every other gate intact, must fail the
# bench (exit 1). A bench that does not build or prints no verdict (exit 2)
# is no catch.
isolation-fault: $(ISOLATION_FAULTS)

$(ISOLATION_FAULTS): isolation-fault-%: tests/cases/isolation_%.patch
	rm -rf $(ISOLATION_FAULT)_$* && mkdir -p $(ISOLATION_FAULT)_$*
	cp -r rtl tb design.json $(ISOLATION_FAULT)_$*/
	patch -d $(ISOLATION_FAULT)_$* -p0 --no-backup-if-mismatch -s < tests/cases/isolation_$*.patch
	@$(call expect_fail,UNIT_BUILD=$(abspath $(ISOLATION_FAULT)_$*)/bench $(ISOLATION_FAULT)_$*/$(ISOLATION_BENCH))

# -----------------------------------------------------------------------------
# Reset bench
# -----------------------------------------------------------------------------

RESETS_BENCH  := tb/unit/run_resets.sh
RESETS_FAULT  := $(BUILD)/unit_resets_fault
RESETS_CASES  := port1_rx_stage2 stage3_fill1_reset stage3_fill1_load config_request_sync
RESETS_FAULTS := $(addprefix resets-fault-,$(RESETS_CASES))

.PHONY: resets-bench resets-fault $(RESETS_FAULTS)

# Every reset synchronizer cleared at the fall of its reset, before an edge
# of its clock, and released at its clock's edge 2, both pclk views changing
# at pclk edge 2 only, and the core's configuration path at its reset values
# from core edge 1 after the fall to edge 2 after the rise, with a transfer in
# flight. rx_fill reads 3 through a core reset and 0 with empty regions,
# while every fill threshold is set to each single bit in turn. Whole design
# at the design's core period (core_clk's period_ns in design.json), log in
# build/unit_resets
resets-bench:
	$(RESETS_BENCH)

# Port 1's rx reset synchronizer without the asynchronous reset of its second
# stage, port 3's configuration stage resetting FILL1 with bit 7 set or
# loading FILL1 without bit 7, and the core's configuration request
# synchronizer without reset must each fail the bench (exit 1). A bench that
# does not build or prints no verdict (exit 2) is no catch.
resets-fault: $(RESETS_FAULTS)

$(RESETS_FAULTS): resets-fault-%: tests/cases/resets_%.patch
	rm -rf $(RESETS_FAULT)_$* && mkdir -p $(RESETS_FAULT)_$*
	cp -r rtl tb design.json $(RESETS_FAULT)_$*/
	patch -d $(RESETS_FAULT)_$* -p0 --no-backup-if-mismatch -s < tests/cases/resets_$*.patch
	@$(call expect_fail,UNIT_BUILD=$(abspath $(RESETS_FAULT)_$*)/bench $(RESETS_FAULT)_$*/$(RESETS_BENCH))

# -----------------------------------------------------------------------------
# Store grant bench
# -----------------------------------------------------------------------------

STORE_GRANT_BENCH  := tb/unit/run_store_grant.sh
STORE_GRANT_FAULT  := $(BUILD)/unit_store_grant_fault
STORE_GRANT_CASES  := last_pop queue_reset
STORE_GRANT_FAULTS := $(addprefix store-grant-fault-,$(STORE_GRANT_CASES))

.PHONY: store-grant-bench store-grant-fault $(STORE_GRANT_FAULTS)

# One store controller with the arbiter's request register for its port,
# under random frames and grants: every granted beat in the read register two
# edges after its grant and in order, a request in the cycle after the beat
# register is loaded whenever every earlier beat of the port has been
# granted, and nothing held after a core reset placed while rows wait in the
# write queue. The store's assertions count as failures. At the design's core
# period (core_clk's period_ns in design.json), log in build/unit_store_grant
store-grant-bench:
	$(STORE_GRANT_BENCH)

# The stored flag kept through the grant of the last buffered beat, and the
# write queue pointers without reset, must each fail the bench (exit 1). A
# bench that does not build or prints no verdict (exit 2) is no catch.
store-grant-fault: $(STORE_GRANT_FAULTS)

$(STORE_GRANT_FAULTS): store-grant-fault-%: tests/cases/store_grant_%.patch
	rm -rf $(STORE_GRANT_FAULT)_$* && mkdir -p $(STORE_GRANT_FAULT)_$*
	cp -r rtl tb design.json $(STORE_GRANT_FAULT)_$*/
	patch -d $(STORE_GRANT_FAULT)_$* -p0 --no-backup-if-mismatch -s < tests/cases/store_grant_$*.patch
	@$(call expect_fail,UNIT_BUILD=$(abspath $(STORE_GRANT_FAULT)_$*)/bench $(STORE_GRANT_FAULT)_$*/$(STORE_GRANT_BENCH))

# -----------------------------------------------------------------------------
# Store fill bench
# -----------------------------------------------------------------------------

STORE_FILL_BENCH  := tb/unit/run_store_fill.sh
STORE_FILL_FAULT  := $(BUILD)/unit_store_fill_fault
STORE_FILL_CASES  := region_full
STORE_FILL_FAULTS := $(addprefix store-fill-fault-,$(STORE_FILL_CASES))

.PHONY: store-fill-bench store-fill-fault $(STORE_FILL_FAULTS)

# One store controller without admission, filled with no grants until its
# region holds exactly 256 rows, ending on a whole row, on a one-word beat in
# P or on half a beat in P, some after flushes: region_free 0, occupancy 256
# and no overflow, then every beat read back in order with its control and
# sequence number and region_free back at 256. Further rows offered to the
# full region must each be dropped and counted in the overflow count, with
# the stored rows read back unchanged. The store's assertions count as
# failures, except its assertion on a write into a full region inside the
# overflow windows, which must fire once for each dropped row. At the
# design's core period (core_clk's period_ns in design.json), log in
# build/unit_store_fill
store-fill-bench:
	$(STORE_FILL_BENCH)

# The SRAM write enable ignoring region_full must fail the bench (exit 1). A
# bench that does not build or prints no verdict (exit 2) is no catch.
store-fill-fault: $(STORE_FILL_FAULTS)

$(STORE_FILL_FAULTS): store-fill-fault-%: tests/cases/store_fill_%.patch
	rm -rf $(STORE_FILL_FAULT)_$* && mkdir -p $(STORE_FILL_FAULT)_$*
	cp -r rtl tb design.json $(STORE_FILL_FAULT)_$*/
	patch -d $(STORE_FILL_FAULT)_$* -p0 --no-backup-if-mismatch -s < tests/cases/store_fill_$*.patch
	@$(call expect_fail,UNIT_BUILD=$(abspath $(STORE_FILL_FAULT)_$*)/bench $(STORE_FILL_FAULT)_$*/$(STORE_FILL_BENCH))

# -----------------------------------------------------------------------------
# Later stages
# -----------------------------------------------------------------------------

# The partition's stages; the top's follow in flow/ibuf/ibuf.mk
cts: cts-port
route: route-port
final: final-port
gds: gds-port

# Both levels from their sources to GDS and their sign-off, with the
# project's own measurements and the spare check of both routed levels. The
# partition's views come first, since the top's synthesis reads its timing
# view. Every step runs even when one before it fails, and the exit status
# tells whether all passed. Each sign-off run writes its figures to
# runs/signoff.csv, which is committed from the release run.
signoff:
	status=0; \
	$(MAKE) abstract-port || status=1; \
	$(MAKE) -k -j2 signoff-port $(TOP_DIR)/final.def $(TOP_DIR)/final.gds || status=1; \
	$(MAKE) -k -j2 signoff-top measure || status=1; \
	$(MAKE) check-spares SPARES_PORT_DEF=$(PORT_DIR)/final.def SPARES_TOP_DEF=$(TOP_DIR)/final.def || status=1; \
	exit $$status

signoff-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
	signoff run signoff/ibuf.toml --record --out $(BUILD)/so_top_full

measure: flat-timing clock-figures shares idle-power xprop scan-sim xprop-routed scan-sim-routed

# Pictures in the documents, from the layouts' own pictures (ImageMagick)
.PHONY: doc-images

doc-images: $(TOP_DIR)/reports/8_place.png $(TOP_DIR)/reports/final.png $(PORT_DIR)/reports/final.png
	convert $(TOP_DIR)/reports/8_place.png -resize 760x -colors 96 -define png:exclude-chunks=date,time \
	  -set comment "generated by make doc-images from the placed top" doc/images/ibuf_placed.png
	convert $(TOP_DIR)/reports/final.png -resize 760x -colors 96 -define png:exclude-chunks=date,time \
	  -set comment "generated by make doc-images from the routed top" doc/images/ibuf_routed.png
	convert $(PORT_DIR)/reports/final.png -resize 700x -colors 160 -define png:exclude-chunks=date,time \
	  -set comment "generated by make doc-images from the routed partition" doc/images/ibuf_port_routed.png

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# GDS, LEF, Liberty per corner, netlist, SPEF per corner and the SDC of both
# modes, for each level. The timing views are written from the parasitics of
# each level's sign-off run, which are handed off as its SPEF.
HANDOFF          := $(BUILD)/handoff
HANDOFF_PORT     ?= $(PORT_DIR)
HANDOFF_TOP      ?= $(TOP_DIR)
HANDOFF_TOP_GDS  ?= $(TOP_DIR)/final.gds
PORT_HANDOFF_DB  ?= $(HANDOFF_PORT)/final.odb
PORT_SIGNOFF_RUN ?= $(BUILD)/so_port_full
TOP_SIGNOFF_RUN  ?= $(BUILD)/so_top_full
signoff_spef      = $(foreach corner,SS TT FF,$(1)/parasitics/$(corner).spef)

.PHONY: handoff-port

# The partition's timing views and SPEF alone. For a partition of another
# run, PORT_HANDOFF_DB, PORT_SIGNOFF_RUN and HANDOFF name its database, its
# sign-off run and the folder written.
handoff-port: $(PORT_HANDOFF_DB) $(call signoff_spef,$(PORT_SIGNOFF_RUN)) flow/handoff/port_views.tcl flow/handoff/tables.tcl
	@mkdir -p $(HANDOFF)/logs
	for corner in SS TT FF; do \
	  CORNER=$$corner VIEWS_DATABASE=$(PORT_HANDOFF_DB) VIEWS_PARASITICS=$(PORT_SIGNOFF_RUN)/parasitics VIEWS_OUT=$(HANDOFF) \
	    $(call pnr_stage,flow/handoff/port_views.tcl,$(HANDOFF)/logs/ibuf_port_$$corner.log) || exit 1; \
	done

# The top's views take the partition's from the hand-off folder
handoff: handoff-port $(HANDOFF_PORT)/final.gds $(HANDOFF_TOP_GDS) $(HANDOFF_TOP)/final.odb $(PORT_DIR)/ibuf_port.lef \
         $(call signoff_spef,$(TOP_SIGNOFF_RUN)) flow/handoff/netlist_sdc.tcl flow/handoff/top_views.tcl flow/handoff/tables.tcl
	@mkdir -p $(HANDOFF)/logs
	for level in ibuf_port ibuf; do for mode in func shift; do \
	  database=$(PORT_HANDOFF_DB); [ $$level = ibuf ] && database=$(HANDOFF_TOP)/final.odb; \
	  HANDOFF_LEVEL=$$level IBUF_MODE=$$mode VIEWS_DATABASE=$$database VIEWS_OUT=$(HANDOFF) \
	    $(call pnr_stage,flow/handoff/netlist_sdc.tcl,$(HANDOFF)/logs/$$level.$$mode.log) || exit 1; \
	done; done
	cp $(PORT_DIR)/ibuf_port.lef $(HANDOFF)/
	for corner in SS TT FF; do \
	  CORNER=$$corner VIEWS_DATABASE=$(HANDOFF_TOP)/final.odb VIEWS_PARASITICS=$(TOP_SIGNOFF_RUN)/parasitics VIEWS_OUT=$(HANDOFF) \
	    PORT_VIEWS=$(HANDOFF) $(call pnr_stage,flow/handoff/top_views.tcl,$(HANDOFF)/logs/ibuf_$$corner.log) || exit 1; \
	done
	cp $(HANDOFF_PORT)/final.gds $(HANDOFF)/ibuf_port.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/ibuf.gds
	ls $(HANDOFF)

# Every view loaded once in the router and the layout viewer. The twin plants
# a renamed LEF pin, a budget on a missing port and a dropped net of the SPEF
# in the partition's views, one at a time.
VIEWS_CHECK := $(BUILD)/check_views

.PHONY: check-views check-views-fault

check-views:
	scripts/check_views.sh $(HANDOFF) $(VIEWS_CHECK)

check-views-fault:
	@$(call expect_fail,VIEWS_LEVELS=ibuf_port VIEWS_FAULT=tests/cases/views_pin_renamed.sed VIEWS_FAULT_VIEW=ibuf_port.lef \
	  scripts/check_views.sh $(HANDOFF) $(VIEWS_CHECK)_fault)
	@$(call expect_fail,VIEWS_LEVELS=ibuf_port VIEWS_FAULT=tests/cases/views_sdc_missing_port.sed VIEWS_FAULT_VIEW=ibuf_port.func.sdc \
	  scripts/check_views.sh $(HANDOFF) $(VIEWS_CHECK)_fault)
	@$(call expect_fail,VIEWS_LEVELS=ibuf_port VIEWS_FAULT=tests/cases/views_spef_net_dropped.sed VIEWS_FAULT_VIEW=ibuf_port_TT.spef \
	  scripts/check_views.sh $(HANDOFF) $(VIEWS_CHECK)_fault)

# -----------------------------------------------------------------------------
# Verification scripts
# -----------------------------------------------------------------------------

# Each check has a twin that runs it on a planted fault from tests/cases and
# passes only when the check reports the fault (exit 1). Any other exit means
# the check did not run, which is no catch.
expect_fail = status=0; $(1) || status=$$?; \
  if [ $$status -ne 1 ]; then echo "$@: planted fault NOT caught (exit $$status)" >&2; exit 1; fi; \
  echo "$@: planted fault caught"

.PHONY: equiv-port equiv-top equiv-port-fault equiv-synth-top equiv-synth-top-fault xprop xprop-rtl xprop-netlist xprop-fault \
        scan-sim scan-sim-port scan-sim-top scan-sim-fault

# Equivalence of the placed netlists with the RTL
equiv-port: $(PORT_DIR)/6_place.odb
	$(EQUIV_CHECK) ibuf_port

# The top's placement pulls in the partition's whole flow, so this check takes
# the placed top as it stands and fails where there is none.
equiv-top:
	$(EQUIV_CHECK) ibuf

equiv-port-fault: $(PORT_DIR)/6_place.odb
	@$(call expect_fail,$(EQUIV_CHECK) ibuf_port tests/cases/equiv_port_gate.tcl port_fault)

# The synthesized top, which needs no layout, against the RTL. Its scan
# outputs are still the RTL's constant ones.
equiv-synth-top: $(TOP_DIR)/synth.v
	EQ_NETLIST=$(TOP_DIR)/synth.v $(EQUIV_CHECK) ibuf "" synth_top

# The first AND2 of the top's own logic made an OR2 must fail it
equiv-synth-top-fault: $(TOP_DIR)/synth.v
	@mkdir -p $(BUILD)/verif
	awk '/^module ibuf\(/ { top = 1 } top && !done && sub(/ AND2x2_ASAP7_75t_L /, " OR2x2_ASAP7_75t_L ") { done = 1 } \
	  { print } END { exit !done }' $(TOP_DIR)/synth.v > $(BUILD)/verif/synth_top_fault.v
	@$(call expect_fail,EQ_NETLIST=$(BUILD)/verif/synth_top_fault.v $(EQUIV_CHECK) ibuf "" synth_top_fault)

# Four-state reset check of the top, RTL and synthesized netlists
xprop: xprop-rtl xprop-netlist

xprop-rtl:
	tools/xprop.sh rtl

# The top's synthesis waits for the routed partition's timing view, so the
# netlists are taken as they stand
xprop-netlist:
	tools/xprop.sh netlist

# The same on the routed levels: sign-off's final netlists and the flow's
# final databases
ROUTED_PORT_DB ?= $(PORT_DIR)/final.odb
ROUTED_TOP_DB  ?= $(TOP_DIR)/final.odb

xprop-routed:
	XPROP_TOP_NETLIST=$(or $(TOP_SIGNOFF),$(BUILD)/so_top_full)/layout/final.v \
	  XPROP_PORT_NETLIST=$(or $(PORT_SIGNOFF),$(BUILD)/so_port_full)/layout/final.v tools/xprop.sh netlist

scan-sim-routed:
	SCAN_PORT_DB=$(ROUTED_PORT_DB) SCAN_TOP_DB=$(ROUTED_TOP_DB) tools/scan_sim.sh ibuf

xprop-fault:
	@$(call expect_fail,tools/xprop.sh rtl tests/cases/xprop_apb_enable.patch)

# Shift through every scan chain of the placed levels
scan-sim: scan-sim-port scan-sim-top

scan-sim-port: $(PORT_DIR)/6_place.odb
	tools/scan_sim.sh ibuf_port

scan-sim-top:
	tools/scan_sim.sh ibuf

scan-sim-fault: $(PORT_DIR)/6_place.odb
	@$(call expect_fail,tools/scan_sim.sh ibuf_port tests/cases/scan_port_cut.tcl port_cut)

# Spare cells of each level: mix, ties, clocks and reach, on the placed
# levels unless SPARES_PORT_DEF or SPARES_TOP_DEF names a later DEF. The twin
# deletes one cluster and takes one spare flop off its clock in a copy of a
# level's DEF (SPARES_LEVEL, the partition unless told).
SPARES_PORT_DEF ?= $(PORT_DIR)/6_place.def
SPARES_TOP_DEF  ?= $(TOP_DIR)/8_place.def
SPARES_LEVEL    ?= ibuf_port
SPARES_CHECK     = $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl

.PHONY: check-spares check-spares-port check-spares-top check-spares-fault

check-spares: check-spares-port check-spares-top

check-spares-port:
	LEVEL=ibuf_port DEF=$(SPARES_PORT_DEF) $(SPARES_CHECK)

check-spares-top:
	LEVEL=ibuf DEF=$(SPARES_TOP_DEF) PORT_LEF=$(PORT_DIR)/ibuf_port.lef $(SPARES_CHECK)

check-spares-fault:
	PORT_LEF=$(PORT_DIR)/ibuf_port.lef scripts/check_spares_fault.sh $(SPARES_LEVEL) \
	  $(if $(filter ibuf,$(SPARES_LEVEL)),$(SPARES_TOP_DEF),$(SPARES_PORT_DEF))

# -----------------------------------------------------------------------------
# Own measurements of the targets that sign-off leaves out
# -----------------------------------------------------------------------------

# Each runs on the routed levels and fails with exit 2 where one is missing.
# TOP_DEF or PORT_DEF may name an earlier stage's DEF while a level is not
# routed yet; the figures then say which netlist they come from. A sign-off
# run's netlist and parasitics (TOP_SIGNOFF, PORT_SIGNOFF) are used when they
# are as new as the DEF.
MEASURE_ENV = TOP_DEF='$(TOP_DEF)' PORT_DEF='$(PORT_DEF)' TOP_SIGNOFF='$(TOP_SIGNOFF)' \
  PORT_SIGNOFF='$(PORT_SIGNOFF)' THREADS=$(THREADS)

.PHONY: flat-timing flat-timing-port flat-timing-fault

flat-timing:
	$(MEASURE_ENV) scripts/flat_timing.sh ibuf

flat-timing-port:
	$(MEASURE_ENV) scripts/flat_timing.sh ibuf_port

flat-timing-fault:
	@$(call expect_fail,$(MEASURE_ENV) MODES=func CORNERS=SS MEASURE_EDIT=tests/cases/flat_timing_slow_net.tcl scripts/flat_timing.sh ibuf_port port_fault)

# Hand-off timing views of both levels against flat timing of the same
# layout, per port, for setup and hold at every corner in both modes. The
# twins zero the setup arcs of the partition's SS view and drop the hold
# arcs of its FF view, each run at that corner alone.
.PHONY: view-agreement view-agreement-fault

VIEWS_LEVELS = PORT_DEF=$(HANDOFF_PORT)/final.def TOP_DEF=$(HANDOFF_TOP)/final.def \
  PORT_SIGNOFF=$(PORT_SIGNOFF_RUN) TOP_SIGNOFF=$(TOP_SIGNOFF_RUN)

view-agreement:
	$(MEASURE_ENV) $(VIEWS_LEVELS) VIEWS_BUILD=$(BUILD) MEASURE_DIR=$(HANDOFF)/agreement scripts/view_agreement.sh $(HANDOFF)

view-agreement-fault:
	@$(call expect_fail,$(MEASURE_ENV) $(VIEWS_LEVELS) VIEWS_BUILD=$(BUILD) MEASURE_DIR=$(HANDOFF)/agreement_fault VIEWS_CORNERS=SS \
	  VIEWS_FAULT=tests/cases/views_setup_zeroed.sed VIEWS_FAULT_VIEW=ibuf_port_SS.lib scripts/view_agreement.sh $(HANDOFF))
	@$(call expect_fail,$(MEASURE_ENV) $(VIEWS_LEVELS) VIEWS_BUILD=$(BUILD) MEASURE_DIR=$(HANDOFF)/agreement_fault VIEWS_CORNERS=FF \
	  VIEWS_MODES=func VIEWS_FAULT=tests/cases/views_hold_dropped.sed VIEWS_FAULT_VIEW=ibuf_port_FF.lib scripts/view_agreement.sh $(HANDOFF))

# Insertion delay, skew and scheduled arrivals at SS and FF
SKEW_SCHEDULE ?= doc/skew_schedule.tsv

.PHONY: clock-figures clock-figures-port clock-figures-fault

clock-figures:
	$(MEASURE_ENV) scripts/clock_figures.sh ibuf $(SKEW_SCHEDULE)

clock-figures-port:
	$(MEASURE_ENV) scripts/clock_figures.sh ibuf_port $(SKEW_SCHEDULE)

clock-figures-fault:
	@$(call expect_fail,$(MEASURE_ENV) scripts/clock_figures.sh ibuf_port tests/cases/skew_schedule_gated_early.tsv port_clocks_fault)

# Hold buffer and SLVT shares of the partition, the top and the whole chip
.PHONY: shares shares-port shares-fault

shares:
	$(MEASURE_ENV) scripts/shares.sh ibuf

shares-port:
	$(MEASURE_ENV) scripts/shares.sh ibuf_port

shares-fault:
	@$(call expect_fail,$(MEASURE_ENV) SHARES_EDIT=tests/cases/shares_fast_cells.tcl scripts/shares.sh ibuf_port port_shares_fault)

# Standard-cell power at TT from the bench's activity, idle against 15% of
# full load and against the package's idle budget. The ratio's twin opens
# every clock gate in the idle run. The budget's twin runs both windows at
# twice the clock rate, which must miss the budget and leave the ratio met.
.PHONY: idle-power idle-power-fault idle-power-budget-fault

POWER_BUDGET_FAULT := power_budget_fault

idle-power:
	$(MEASURE_ENV) scripts/idle_power.sh ibuf

idle-power-fault:
	@$(call expect_fail,$(MEASURE_ENV) POWER_EDIT=tests/cases/idle_gates_open.tcl scripts/idle_power.sh power_fault)

idle-power-budget-fault:
	@status=0; $(MEASURE_ENV) POWER_EDIT=tests/cases/idle_double_rate.tcl POWER_EDIT_RUNS='idle workload' \
	  scripts/idle_power.sh $(POWER_BUDGET_FAULT) || status=$$?; \
	missed=$$(cut -f1 $${MEASURE_DIR:-build/measure}/power/$(POWER_BUDGET_FAULT)/judged.txt 2>/dev/null | paste -sd' '); \
	if [ $$status -ne 1 ] || [ "$$missed" != budget ]; then \
	  echo "$@: planted fault NOT caught as a budget miss alone (exit $$status, missed: $${missed:-nothing})" >&2; exit 1; fi; \
	echo "$@: planted fault caught"
