# bled_ipt top level on OpenROAD-flow-scripts
# Run from the project root as 'make -C flow/bled_ipt place'. Output goes to build/bled_ipt.
# BANK_VIEWS names the folder with ipt_bank.lef, ipt_bank_slow.lib and ipt_bank_fast.lib.

FLOW_HOME ?= /opt/orfs/flow
# Placement and routing follow the thread count, so the top runs at a fixed one, whatever
# NUM_CORES the caller passes. The recorded top runs used eight threads.
TOP_THREADS ?= 8
PYTHON_EXE ?= python3

PROJECT := $(abspath $(CURDIR)/../..)
BUILD := $(PROJECT)/build
CELLS := $(BUILD)/cells
TOP := $(BUILD)/bled_ipt
TOP_RESULTS := $(TOP)/results/asap7/bled_ipt/base
BANK_VIEWS ?= $(BUILD)/ipt_bank/views

# The platform sets DONT_USE_CELLS itself, so only the command line can replace it.
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(TOP_THREADS) \
	DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(TOP) BANK_VIEWS=$(abspath $(BANK_VIEWS)) \
	DONT_USE_CELLS="$$(cat $(CELLS)/dont_use.txt)" CTS_BUF_LIST="$$(cat $(CELLS)/clock_buffers.txt)"

# ORFS runs its own threads, and the checks read what the flow has just written.
.NOTPARALLEL:


.PHONY: cells views synth synth-ci floorplan place cts grt route flow-final eco eco2 eco3 eco4 final bumps handoff scan scan-broken scan-isolation scan-isolation-broken audit report picture route-picture pin-density drop-maps congestion-picture congestion check ci clean

cells:
	$(MAKE) --no-print-directory -C $(PROJECT)/flow cells

views:
	@for view in ipt_bank.lef ipt_bank_slow.lib ipt_bank_fast.lib; do \
		test -f $(BANK_VIEWS)/$$view || { echo "missing bank view $(BANK_VIEWS)/$$view"; exit 1; }; \
	done

synth: cells views
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/synth.v

# The top alone, with ipt_bank as a black box, for the early check where no bank view exists yet
BLACKBOX := $(TOP)/blackbox
BLACKBOX_NETLIST := $(BLACKBOX)/results/asap7/bled_ipt/base/1_2_yosys.v

# The slang front end gives each black-box instance a parameter taken from a generate loop
# inside the bank (p), and OpenSTA can't read parameters. We drop the list from the netlist
# and stop before the flow's own database, which would fail on it.
synth-ci: cells
	$(TOP_ORFS) WORK_HOME=$(BLACKBOX) BANK_BLACKBOX=1 $(BLACKBOX_NETLIST)
	mkdir -p $(TOP)
	perl -0pe 's/^(\s*ipt_bank) #\(.*?\n\s*\) (u_bank\d+ \()/$$1 $$2/msg' $(BLACKBOX_NETLIST) >$(TOP)/synth.v
	@test $$(grep -c '^ *ipt_bank u_bank[0-7] ($$' $(TOP)/synth.v) -eq 8 || \
		{ echo "synth-ci: expected eight plain ipt_bank instances in $(TOP)/synth.v"; exit 1; }

floorplan: synth
	$(TOP_ORFS) floorplan

place: floorplan
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP)/placed.odb
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP)/scan_chains.txt

cts: place
	$(TOP_ORFS) cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP)/cts.odb

# Global route is judged on its own before detailed routing starts.
grt: cts
	$(TOP_ORFS) grt

route: grt
	$(TOP_ORFS) route

flow-final: route
	$(TOP_ORFS) finish

# Post-route repair on the routed parasitics, as variant eco of the finished top, in three
# rounds, each on the last one's result. The first balances the clock branches of the port
# registers and the bank branch, splits slow clock leaves, buffers long nets that stay over the
# slew limit, and repairs setup and hold; every signal wire is then routed again along the kept
# global routes (eco.tcl, eco_clock.tcl). Each round is skipped when its source, its scripts,
# the constraints and the bank views are the ones that it last ran on.
TOP_ECO_RESULTS := $(TOP)/results/asap7/bled_ipt/eco
TOP_ECO_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(CURDIR)/eco.tcl $(CURDIR)/eco_clock.tcl \
	$(PROJECT)/constraints/bled_ipt.sdc $(abspath $(BANK_VIEWS))/ipt_bank.lef $(abspath $(BANK_VIEWS))/ipt_bank_slow.lib \
	$(abspath $(BANK_VIEWS))/ipt_bank_fast.lib
TOP_ECO_STAMP = $(TOP_ECO_RESULTS)/inputs.md5

eco: flow-final
	@if [ -f $(TOP_ECO_STAMP) ] && [ -f $(TOP_ECO_RESULTS)/6_final.odb ] && \
		md5sum $(TOP_ECO_INPUTS) | cmp -s - $(TOP_ECO_STAMP); then \
		echo "eco: inputs unchanged since the last ECO, kept"; \
	else \
		rm -f $(TOP_ECO_STAMP) && \
		$(TOP_ORFS) FLOW_VARIANT=eco clean_finish && \
		$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco.tcl ECO_SOURCE=$(TOP_RESULTS) \
			RUN_LOG_NAME_STEM=6_eco && \
		$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
		md5sum $(TOP_ECO_INPUTS) >$(TOP_ECO_STAMP); \
	fi

# Second round on the first round's result, as variant eco2.
# The first round's new routing of every wire took back its setup and hold margins, and its
# result showed slow inner clock nets in lookup port 0's reorder entries (eco2.tcl,
# eco2_clock.tcl).
TOP_ECO2_RESULTS := $(TOP)/results/asap7/bled_ipt/eco2
TOP_ECO2_INPUTS = $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef $(CURDIR)/eco2.tcl \
	$(CURDIR)/eco_clock.tcl $(CURDIR)/eco2_clock.tcl \
	$(PROJECT)/constraints/bled_ipt.sdc $(abspath $(BANK_VIEWS))/ipt_bank.lef $(abspath $(BANK_VIEWS))/ipt_bank_slow.lib \
	$(abspath $(BANK_VIEWS))/ipt_bank_fast.lib
TOP_ECO2_STAMP = $(TOP_ECO2_RESULTS)/inputs.md5

eco2: eco
	@if [ -f $(TOP_ECO2_STAMP) ] && [ -f $(TOP_ECO2_RESULTS)/6_final.odb ] && \
		md5sum $(TOP_ECO2_INPUTS) | cmp -s - $(TOP_ECO2_STAMP); then \
		echo "eco2: inputs unchanged since the last ECO, kept"; \
	else \
		rm -f $(TOP_ECO2_STAMP) && \
		$(TOP_ORFS) FLOW_VARIANT=eco2 clean_finish && \
		$(TOP_ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/eco2.tcl ECO_SOURCE=$(TOP_ECO_RESULTS) \
			RUN_LOG_NAME_STEM=6_eco && \
		$(TOP_ORFS) FLOW_VARIANT=eco2 do-6_report do-gds && \
		md5sum $(TOP_ECO2_INPUTS) >$(TOP_ECO2_STAMP); \
	fi

# Third round on the second round's result, as variant eco3:
# the data paths repaired again without the clock stage, whose edits the second round's repair
# had read on stale parasitics (eco3.tcl runs eco2.tcl without its clock stage), then flavour
# swaps on the routed result for setup and for the last slew misses, which keep every wire
# (eco_swap.tcl, eco_slew.tcl).
TOP_ECO3_RESULTS := $(TOP)/results/asap7/bled_ipt/eco3
TOP_ECO3_INPUTS = $(TOP_ECO2_RESULTS)/6_final.odb $(TOP_ECO2_RESULTS)/6_final.spef $(CURDIR)/eco3.tcl \
	$(CURDIR)/eco2.tcl $(CURDIR)/eco_clock.tcl $(CURDIR)/eco2_clock.tcl $(CURDIR)/eco_swap.tcl $(CURDIR)/eco_slew.tcl \
	$(PROJECT)/constraints/bled_ipt.sdc $(abspath $(BANK_VIEWS))/ipt_bank.lef $(abspath $(BANK_VIEWS))/ipt_bank_slow.lib \
	$(abspath $(BANK_VIEWS))/ipt_bank_fast.lib
TOP_ECO3_STAMP = $(TOP_ECO3_RESULTS)/inputs.md5

eco3: eco2
	@if [ -f $(TOP_ECO3_STAMP) ] && [ -f $(TOP_ECO3_RESULTS)/6_final.odb ] && \
		md5sum $(TOP_ECO3_INPUTS) | cmp -s - $(TOP_ECO3_STAMP); then \
		echo "eco3: inputs unchanged since the last ECO, kept"; \
	else \
		rm -f $(TOP_ECO3_STAMP) && \
		$(TOP_ORFS) FLOW_VARIANT=eco3 clean_finish && \
		$(TOP_ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(CURDIR)/eco3.tcl ECO_SOURCE=$(TOP_ECO2_RESULTS) \
			RUN_LOG_NAME_STEM=6_eco && \
		$(TOP_ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(CURDIR)/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap && \
		$(TOP_ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(CURDIR)/eco_slew.tcl RUN_LOG_NAME_STEM=6_eco_slew && \
		$(TOP_ORFS) FLOW_VARIANT=eco3 do-6_report do-gds && \
		md5sum $(TOP_ECO3_INPUTS) >$(TOP_ECO3_STAMP); \
	fi

# Fourth round on the third round's result, as variant eco4, whose result is the top of record:
# a clock delay ahead of the update port gate for the four update-port inputs that still missed
# setup, a buffer in the middle of each feed still over the slew limit, and hold repair on the
# paths that the delay shortened; only the nets whose pins changed or moved are routed again
# (eco4.tcl).
TOP_ECO4_RESULTS := $(TOP)/results/asap7/bled_ipt/eco4
TOP_ECO4_INPUTS = $(TOP_ECO3_RESULTS)/6_final.odb $(TOP_ECO3_RESULTS)/6_final.spef $(CURDIR)/eco4.tcl \
	$(PROJECT)/constraints/bled_ipt.sdc $(abspath $(BANK_VIEWS))/ipt_bank.lef $(abspath $(BANK_VIEWS))/ipt_bank_slow.lib \
	$(abspath $(BANK_VIEWS))/ipt_bank_fast.lib
TOP_ECO4_STAMP = $(TOP_ECO4_RESULTS)/inputs.md5

eco4: eco3
	@if [ -f $(TOP_ECO4_STAMP) ] && [ -f $(TOP_ECO4_RESULTS)/6_final.odb ] && \
		md5sum $(TOP_ECO4_INPUTS) | cmp -s - $(TOP_ECO4_STAMP); then \
		echo "eco4: inputs unchanged since the last ECO, kept"; \
	else \
		rm -f $(TOP_ECO4_STAMP) && \
		$(TOP_ORFS) FLOW_VARIANT=eco4 clean_finish && \
		$(TOP_ORFS) FLOW_VARIANT=eco4 run RUN_SCRIPT=$(CURDIR)/eco4.tcl ECO_SOURCE=$(TOP_ECO3_RESULTS) \
			RUN_LOG_NAME_STEM=6_eco && \
		$(TOP_ORFS) FLOW_VARIANT=eco4 do-6_report do-gds && \
		md5sum $(TOP_ECO4_INPUTS) >$(TOP_ECO4_STAMP); \
	fi

# The variant whose result is the top of record, for the views and pictures made from it
TOP_FINAL_VARIANT := eco4

final: eco4
	cp $(TOP_ECO4_RESULTS)/6_final.odb $(TOP)/final.odb
	cp $(TOP_ECO4_RESULTS)/6_final.gds $(TOP)/final.gds
	cp $(TOP_ECO4_RESULTS)/6_final.v $(TOP)/final.v
	cp $(TOP_ECO4_RESULTS)/6_final.spef $(TOP)/final.spef

# Feed points of the drop analysis, from the floorplan's bumps
bumps:
	tclsh $(PROJECT)/scripts/bump_sources.tcl $(TOP_RESULTS)/bumps.csv >$(PROJECT)/signoff/bled_ipt.bumps.toml

# Hand-off views of the top of record, one corner a session
handoff: final
	mkdir -p $(TOP)/views
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/views.tcl CORNERS=slow SIGNOFF_MODE=views \
		VIEWS_DIR=$(TOP)/views RUN_LOG_NAME_STEM=7_views_slow
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/views.tcl CORNERS=fast SIGNOFF_MODE=views \
		VIEWS_DIR=$(TOP)/views RUN_LOG_NAME_STEM=7_views_fast
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/views.tcl CORNERS=typical SIGNOFF_MODE=views \
		VIEWS_DIR=$(TOP)/views RUN_LOG_NAME_STEM=7_views_typical
	cp $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds $(TOP)/views/
	cp $(PROJECT)/constraints/bled_ipt.sdc $(TOP)/views/

# Scan shift through every chain of the final netlists, and once through a broken chain
BANK := $(BUILD)/ipt_bank

scan:
	FLOW_HOME=$(FLOW_HOME) tclsh $(PROJECT)/tests/scan_shift/scan_shift.tcl -top $(TOP)/final.v \
		$(TOP)/scan_chains.txt $(BANK)/final.v $(BANK)/scan_chains.txt $(TOP)/scan_shift

scan-broken:
	! FLOW_HOME=$(FLOW_HOME) tclsh $(PROJECT)/tests/scan_shift/scan_shift.tcl -top $(TOP)/final.v \
		$(TOP)/scan_chains.txt $(BANK)/final.v $(BANK)/scan_chains.txt $(TOP)/scan_shift_broken -break

# Proof for the func mode's false path from the scan inputs: each reaches only SI pins of scan
# flops whose SE follows scan_en, or a bank's scan input, which the bank's own proof covers.
# The broken copy has one gate input moved onto a scan input, and must fail.
scan-isolation:
	$(MAKE) --no-print-directory -C $(PROJECT)/flow bank-scan-isolation
	SCAN_DB=$(TOP)/final.odb SCAN_BLOCKS=ipt_bank openroad -no_init -exit $(PROJECT)/scripts/scan_isolation.tcl

scan-isolation-broken:
	SCAN_DB=$(TOP)/final.odb SCAN_BROKEN_DB=$(TOP)/scan_isolation_broken.odb \
		openroad -no_init -exit $(PROJECT)/tests/scan_isolation/break.tcl
	! SCAN_DB=$(TOP)/scan_isolation_broken.odb SCAN_BLOCKS=ipt_bank \
		openroad -no_init -exit $(PROJECT)/scripts/scan_isolation.tcl

# Cell list and SLVT share of the routed top
audit:
	tclsh $(PROJECT)/scripts/audit_cells.tcl $(CELLS)/approved.txt $(TOP)/final.odb ipt_bank

# Slow-corner timing and area of the placed top, and its picture
report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		PICTURE_SHAPES=$(TOP)/placed_shapes.txt

picture: report
	$(PYTHON_EXE) $(CURDIR)/picture.py $(TOP)/placed_shapes.txt $(PROJECT)/runs/bled_ipt_place.png 1260

# Signal pins a square micron in 10 um bins of the placed top, as a table and a picture
pin-density:
	PIN_DB=$(TOP)/placed.odb PIN_BIN=10 PIN_CSV=$(TOP)/pin_density.csv \
		openroad -no_init -exit $(PROJECT)/scripts/pin_density.tcl
	$(PYTHON_EXE) $(PROJECT)/scripts/pin_density.py $(TOP)/pin_density.csv $(PROJECT)/runs/bled_ipt_pin_density.png 20

# Drop maps of both rails from a sign-off run's ir check: make -C flow/bled_ipt drop-maps SIGNOFF_RUN=...
SIGNOFF_RUN ?= $(BUILD)/signoff/bled_ipt

drop-maps:
	OUTLINE_DB=$(TOP)/final.odb openroad -no_init -no_splash -exit $(PROJECT)/scripts/macro_outline.tcl \
		| grep '^u_bank' >$(TOP)/bank_outline.csv
	for net in VDD VSS; do \
		$(PYTHON_EXE) $(PROJECT)/scripts/drop_map.py $(SIGNOFF_RUN)/ir/$$net.voltage.csv \
			$(PROJECT)/runs/bled_ipt_drop_$$net.png --net $$net --scale-mv 17.5 --um-per-pixel 1.0 \
			--outline $(TOP)/bank_outline.csv || exit 1; \
	done

# Layout picture with the overflow of the last global-route report, CONGESTION_REPORT
CONGESTION_REPORT ?= $(TOP)/reports/asap7/bled_ipt/base/congestion-5.rpt

congestion-picture:
	$(PYTHON_EXE) $(CURDIR)/picture.py $(TOP)/placed_shapes.txt $(PROJECT)/runs/bled_ipt_congestion.png 1260 \
		$(CONGESTION_REPORT)

# Picture of the routed top with each violation of the router's last report
ROUTE_REPORT ?= $(TOP)/reports/asap7/bled_ipt/base/5_route_drc.rpt

route-picture:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/shapes.tcl RUN_LOG_NAME_STEM=final_shapes \
		PICTURE_DESIGN=6_final.odb PICTURE_SDC=6_final.sdc PICTURE_SHAPES=$(TOP)/final_shapes.txt
	$(PYTHON_EXE) $(CURDIR)/picture.py $(TOP)/final_shapes.txt $(PROJECT)/runs/bled_ipt_route.png 1260 \
		$(ROUTE_REPORT)

# Global route of the placed top, before the clock tree
congestion:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/congestion.tcl RUN_LOG_NAME_STEM=congestion_place

check:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_top_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_top_floorplan CHECK_DESIGN=$(or $(CHECK_DESIGN),$(TOP)/placed.odb)

ci: place check

clean:
	rm -rf $(TOP)
