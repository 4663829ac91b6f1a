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
# The bank's abstract follows from its pin table and is the same from its clock tree on, so the
# top can be synthesized, floorplanned and placed on the views written from the bank's clock
# tree while the bank is routed. From the clock tree on, the top reads the finished bank's views.
BANK_PLACE_VIEWS ?= $(BUILD)/ipt_bank/views_early

# The platform sets DONT_USE_CELLS itself, so only the command line can replace it.
top_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(2) \
	DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(TOP) BANK_VIEWS=$(abspath $(1)) \
	DONT_USE_CELLS="$$(cat $(CELLS)/dont_use.txt)" CTS_BUF_LIST="$$(cat $(CELLS)/clock_buffers.txt)"
TOP_ORFS = $(call top_orfs,$(BANK_VIEWS),$(TOP_THREADS))
TOP_PLACE_ORFS = $(call top_orfs,$(BANK_PLACE_VIEWS),$(TOP_THREADS))
# Detailed routing and the post-route ECO run alone once the bank is done, on more threads.
TOP_ROUTE_THREADS ?= $(TOP_THREADS)
TOP_ROUTE_ORFS = $(call top_orfs,$(BANK_VIEWS),$(TOP_ROUTE_THREADS))

# ORFS runs its own threads, and the checks read what the flow has just written.
.NOTPARALLEL:


.PHONY: cells views place-views synth synth-ci floorplan place cts grt route flow-final route-eco route-eco2 route-eco2-pass final bumps handoff scan scan-broken scan-isolation scan-isolation-broken audit report picture route-picture grt-report pin-density drop-maps congestion-picture congestion check ci clean

cells:
	$(MAKE) --no-print-directory -C $(PROJECT)/flow cells

views:
	@for view in ipt_bank.lef ipt_bank_slow.lib ipt_bank_fast.lib; do \
		test -f $(BANK_VIEWS)/$$view || { echo "missing bank view $(BANK_VIEWS)/$$view"; exit 1; }; \
	done

place-views:
	@for view in ipt_bank.lef ipt_bank_slow.lib ipt_bank_fast.lib; do \
		test -f $(BANK_PLACE_VIEWS)/$$view || { echo "missing bank view $(BANK_PLACE_VIEWS)/$$view"; exit 1; }; \
	done

synth: cells place-views
	$(TOP_PLACE_ORFS) synth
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
	$(TOP_PLACE_ORFS) floorplan

place: floorplan
	$(TOP_PLACE_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP)/placed.odb
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP)/scan_chains.txt

# From the clock tree on, each stage runs the flow's step alone and is redone when the content
# of what it reads has changed since its last run (STAGE.md5 in the results folder).
define top_stage
	@if [ -f $(TOP_RESULTS)/$(1).md5 ] && [ -f $(TOP_RESULTS)/$(3) ] && \
		md5sum $(2) | cmp -s - $(TOP_RESULTS)/$(1).md5; then \
		echo "$(1): inputs unchanged since the last run, kept"; \
	else \
		rm -f $(TOP_RESULTS)/$(1).md5 && $(4) && md5sum $(2) >$(TOP_RESULTS)/$(1).md5; \
	fi
endef

BANK_VIEW_FILES = $(addprefix $(abspath $(BANK_VIEWS))/,ipt_bank.lef ipt_bank_slow.lib ipt_bank_fast.lib)
CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(CURDIR)/config.mk \
	$(addprefix $(CURDIR)/,pre_cts.tcl post_cts.tcl clock_balance.tcl eco_clock.tcl eco2_clock.tcl netlist.tcl geometry.tcl) \
	$(PROJECT)/flow/common/post_cts.tcl $(PROJECT)/constraints/bled_ipt.sdc $(BANK_VIEW_FILES)
GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(CURDIR)/config.mk $(CURDIR)/fastroute.tcl
ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(CURDIR)/config.mk $(CURDIR)/edge_straps.tcl
FINISH_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(CURDIR)/config.mk $(abspath $(BANK_VIEWS))/../final.gds

cts: place views
	$(call top_stage,cts,$(CTS_INPUTS),4_cts.odb,$(TOP_ORFS) do-cts)
	cp $(TOP_RESULTS)/4_cts.odb $(TOP)/cts.odb

# Global route is judged on its own before detailed routing starts.
grt: cts
	$(call top_stage,grt,$(GRT_INPUTS),5_1_grt.odb,$(TOP_ORFS) do-5_1_grt)

route: grt
	$(call top_stage,route,$(ROUTE_INPUTS),5_route.odb,$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

flow-final: route
	$(call top_stage,finish,$(FINISH_INPUTS),6_final.odb,$(TOP_ORFS) do-finish do-gds)

# Post-route repair of the finished top, as variant route_eco: clock leaves and port branches,
# long nets, setup and hold, with only the changed nets routed again (route_eco.tcl). A second
# pass of the same script on the first one's result, as variant route_eco2, runs only when the
# first leaves a miss (misses.txt). Each pass is skipped when its source, the script and what it
# reads are the ones that it last ran on.
ROUTE_ECO_SCRIPTS = $(CURDIR)/route_eco.tcl $(CURDIR)/clock_balance.tcl $(CURDIR)/eco_clock.tcl \
	$(CURDIR)/eco2_clock.tcl $(CURDIR)/netlist.tcl $(CURDIR)/fastroute.tcl $(PROJECT)/constraints/bled_ipt.sdc \
	$(abspath $(BANK_VIEWS))/ipt_bank.lef $(abspath $(BANK_VIEWS))/ipt_bank_slow.lib $(abspath $(BANK_VIEWS))/ipt_bank_fast.lib
ROUTE_ECO_RESULTS := $(TOP)/results/asap7/bled_ipt/route_eco
ROUTE_ECO2_RESULTS := $(TOP)/results/asap7/bled_ipt/route_eco2

define route_eco_pass
	@if [ -f $(2)/inputs.md5 ] && [ -f $(2)/6_final.odb ] && \
		md5sum $(1)/6_final.odb $(1)/6_final.spef $(ROUTE_ECO_SCRIPTS) | cmp -s - $(2)/inputs.md5; then \
		echo "$(3): inputs unchanged since the last pass, kept"; \
	else \
		rm -f $(2)/inputs.md5 && \
		$(TOP_ORFS) FLOW_VARIANT=$(3) clean_finish && \
		$(TOP_ROUTE_ORFS) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/route_eco.tcl ECO_SOURCE=$(1) \
			ECO_MISSES=$(2)/misses.txt RUN_LOG_NAME_STEM=6_eco && \
		$(TOP_ORFS) FLOW_VARIANT=$(3) do-6_report do-gds && \
		md5sum $(1)/6_final.odb $(1)/6_final.spef $(ROUTE_ECO_SCRIPTS) >$(2)/inputs.md5; \
	fi
endef

route-eco: flow-final
	$(call route_eco_pass,$(TOP_RESULTS),$(ROUTE_ECO_RESULTS),route_eco)

route-eco2: route-eco
	@if [ "$$(cat $(ROUTE_ECO_RESULTS)/misses.txt)" = "0" ]; then \
		echo "route-eco2: the first pass left no miss, not run"; \
		rm -rf $(ROUTE_ECO2_RESULTS); \
	else \
		$(MAKE) --no-print-directory route-eco2-pass; \
	fi

route-eco2-pass:
	$(call route_eco_pass,$(ROUTE_ECO_RESULTS),$(ROUTE_ECO2_RESULTS),route_eco2)

# The variant whose result is the top of record, for the views and pictures made from it
TOP_FINAL_VARIANT = $$(cat $(TOP)/final_variant.txt)

final: route-eco2
	@if [ -f $(ROUTE_ECO2_RESULTS)/6_final.odb ]; then echo route_eco2; else echo route_eco; fi \
		>$(TOP)/final_variant.txt
	for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
		cp $(TOP)/results/asap7/bled_ipt/$$(cat $(TOP)/final_variant.txt)/$$file $(TOP)/final.$${file#6_final.}; \
	done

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

# Timing on global-route parasitics, for judging a change before detailed routing (grt_report.tcl)
grt-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/grt_report.tcl RUN_LOG_NAME_STEM=grt_report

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
