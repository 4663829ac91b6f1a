# Bled-IPT physical flow on OpenROAD-flow-scripts
# Run from the project root as 'make -C flow bank-place'. Output goes to build/.

FLOW_HOME ?= /opt/orfs/flow
# The recorded runs used six threads, and placement and routing follow the thread count.
NUM_CORES ?= 6

PROJECT := $(abspath $(CURDIR)/..)
BUILD := $(PROJECT)/build
CELLS := $(BUILD)/cells
BANK := $(BUILD)/ipt_bank
BANK_RESULTS := $(BANK)/results/asap7/ipt_bank/base
BANK_ECO_RESULTS := $(BANK)/results/asap7/ipt_bank/eco

# The platform sets DONT_USE_CELLS itself, so only the command line can replace it.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$$(cat $(CELLS)/dont_use.txt)"
# The bank's clock buffers are the SLVT twins of the cell list's clock buffers. Every picosecond
# of the bank's insertion delay is paid again in the top's tree and in the 5% derate of each
# boundary path. SLVT buffers took the register mean at SS from 309 to 260 ps after the tree
# (run ipt_bank_cts_5).
BANK_CLOCK_BUFFERS = $$(sed 's/_ASAP7_75t_[A-Z]*/_ASAP7_75t_SL/g' $(CELLS)/clock_buffers.txt)
BANK_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/ipt_bank/config.mk WORK_HOME=$(BANK) \
	CTS_BUF_LIST="$(BANK_CLOCK_BUFFERS)"
BANK_ECO_ORFS = $(BANK_ORFS) FLOW_VARIANT=eco

# ORFS runs its own threads, and the checks read what the flow has just written.
.NOTPARALLEL:

.PHONY: bank-scan-isolation bank-scan-isolation-broken cells bank bank-early-views bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-flow-final bank-final bank-eco \
	bank-views bank-reports bank-scan bank-scan-broken bank-audit bank-check bank-ci \
	clean-bank clean-bank-floorplan clean-bank-place clean-bank-cts clean-bank-route clean-bank-final

# Cell list
cells: $(CELLS)/approved.txt

$(CELLS)/approved.txt: $(PROJECT)/scripts/cell_list.tcl
	tclsh $< $(FLOW_HOME)/platforms/asap7 $(CELLS) L R SL

# Bank partition
bank-synth: cells
	$(BANK_ORFS) synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK)/synth.v

bank-floorplan: bank-synth
	$(BANK_ORFS) floorplan

bank-place: bank-floorplan
	$(BANK_ORFS) place
	cp $(BANK_RESULTS)/3_place.odb $(BANK)/placed.odb

bank-cts: bank-place
	$(BANK_ORFS) cts
	cp $(BANK_RESULTS)/4_cts.odb $(BANK)/cts.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/corner_report.tcl CORNERS=slow \
		REPORT_DESIGN=4_cts.odb RUN_LOG_NAME_STEM=4_report_slow
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/corner_report.tcl CORNERS=fast \
		REPORT_DESIGN=4_cts.odb RUN_LOG_NAME_STEM=4_report_fast

# Global route is judged on its own before detailed routing starts.
bank-grt: bank-cts
	$(BANK_ORFS) grt

bank-route: bank-grt
	$(BANK_ORFS) route

bank-flow-final: bank-route
	$(BANK_ORFS) finish

# Post-route repair of the last setup, hold and slew misses, as variant eco of the finished bank,
# whose result is the bank of record. One round: the repairs, then routing of only the nets
# that they changed (eco.tcl), then flavour swaps on the routed result that keep every wire
# (eco_swap.tcl, run ipt_bank_eco_3). The stage is skipped when the finished bank and the
# scripts are the ones that it last ran on.
BANK_ECO_INPUTS = $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.spef $(CURDIR)/ipt_bank/eco.tcl \
	$(CURDIR)/ipt_bank/eco_swap.tcl $(CURDIR)/ipt_bank/pins.txt
BANK_ECO_STAMP = $(BANK_ECO_RESULTS)/inputs.md5

bank-eco: bank-flow-final
	@if [ -f $(BANK_ECO_STAMP) ] && [ -f $(BANK_ECO_RESULTS)/6_final.odb ] && \
		md5sum $(BANK_ECO_INPUTS) | cmp -s - $(BANK_ECO_STAMP); then \
		echo "bank-eco: inputs unchanged since the last ECO, kept"; \
	else \
		rm -f $(BANK_ECO_STAMP) && \
		$(BANK_ECO_ORFS) clean_finish && \
		$(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/eco.tcl ECO_SOURCE=$(BANK_RESULTS) RUN_LOG_NAME_STEM=6_eco && \
		$(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap && \
		$(BANK_ECO_ORFS) do-6_report do-gds && \
		md5sum $(BANK_ECO_INPUTS) >$(BANK_ECO_STAMP); \
	fi

bank-final: bank-eco
	cp $(BANK_ECO_RESULTS)/6_final.odb $(BANK)/final.odb
	cp $(BANK_ECO_RESULTS)/6_final.gds $(BANK)/final.gds
	cp $(BANK_ECO_RESULTS)/6_final.v $(BANK)/final.v
	cp $(BANK_ECO_RESULTS)/6_final.spef $(BANK)/final.spef
	cp $(BANK_RESULTS)/scan_chains.txt $(BANK)/scan_chains.txt

# Slack and clock figures of the routed bank, one corner a session
bank-reports: bank-final
	$(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/corner_report.tcl CORNERS=slow \
		REPORT_DESIGN=6_final.odb REPORT_SPEF=$(BANK_ECO_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=6_report_slow
	$(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/corner_report.tcl CORNERS=fast \
		REPORT_DESIGN=6_final.odb REPORT_SPEF=$(BANK_ECO_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=6_report_fast

# Hand-off views, one corner a session
# The top places itself on these, so the finished bank's abstract must be the same file.
bank-views: bank-final bank-early-views
	mkdir -p $(BANK)/views
	$(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/views.tcl CORNERS=slow SIGNOFF_MODE=views \
		VIEWS_DIR=$(BANK)/views RUN_LOG_NAME_STEM=7_views_slow
	$(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/views.tcl CORNERS=fast SIGNOFF_MODE=views \
		VIEWS_DIR=$(BANK)/views RUN_LOG_NAME_STEM=7_views_fast
	$(BANK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/views.tcl CORNERS=typical SIGNOFF_MODE=views \
		VIEWS_DIR=$(BANK)/views RUN_LOG_NAME_STEM=7_views_typical
	@cmp $(BANK)/views/ipt_bank.lef $(BANK_EARLY_VIEWS)/ipt_bank.lef || \
		{ echo "bank-views: the finished bank's abstract differs from the one the top was placed on"; exit 1; }

# Early views from the bank's clock tree on placement estimates, one corner a session, for the
# top's synthesis and placement while the bank is routed. The abstract is already the finished
# bank's: the pins come from pins.txt and every routing layer is blocked whole.
# They are written again only when the content of what they are made from has changed: the
# top's synthesis is redone whenever a view is newer than its result, and in the first clean
# build bank-views wrote them again at the end of the bank stage, so that the top's clock-tree
# stage began with a second synthesis and placement of the top.
BANK_EARLY_VIEWS := $(BANK)/views_early
BANK_EARLY_INPUTS = $(BANK_RESULTS)/4_cts.odb $(BANK_RESULTS)/4_cts.sdc $(CURDIR)/ipt_bank/views.tcl \
	$(PROJECT)/constraints/ipt_bank.sdc

bank-early-views: bank-cts
	@if [ -f $(BANK_EARLY_VIEWS)/inputs.md5 ] && md5sum $(BANK_EARLY_INPUTS) | cmp -s - $(BANK_EARLY_VIEWS)/inputs.md5; then \
		echo "bank-early-views: inputs unchanged since they were written, kept"; \
	else \
		rm -f $(BANK_EARLY_VIEWS)/inputs.md5 && mkdir -p $(BANK_EARLY_VIEWS) && \
		$(foreach corner,slow fast typical,$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/ipt_bank/views.tcl CORNERS=$(corner) \
			SIGNOFF_MODE=views VIEWS_DIR=$(BANK_EARLY_VIEWS) VIEWS_DESIGN=4_cts.odb VIEWS_ESTIMATE=1 \
			RUN_LOG_NAME_STEM=4_views_$(corner) &&) \
		md5sum $(BANK_EARLY_INPUTS) >$(BANK_EARLY_VIEWS)/inputs.md5; \
	fi

# Scan shift through every chain of the final netlist, and once through a broken chain
bank-scan:
	tclsh $(PROJECT)/tests/scan_shift/scan_shift.tcl $(BANK)/final.v $(BANK)/scan_chains.txt $(BANK)/scan_shift

bank-scan-broken:
	! tclsh $(PROJECT)/tests/scan_shift/scan_shift.tcl $(BANK)/final.v $(BANK)/scan_chains.txt \
		$(BANK)/scan_shift_broken -break

# Scan inputs reach only scan flops' SI, behind scan_en, which the top's func mode relies on to
# cut them, and once on a netlist with a gate moved onto a scan input, where it must fail
bank-scan-isolation:
	SCAN_DB=$(BANK)/final.odb openroad -no_init -exit $(PROJECT)/scripts/scan_isolation.tcl

bank-scan-isolation-broken:
	SCAN_DB=$(BANK)/final.odb SCAN_BROKEN_DB=$(BANK)/scan_isolation_broken.odb \
		openroad -no_init -exit $(PROJECT)/tests/scan_isolation/break.tcl
	! SCAN_DB=$(BANK)/scan_isolation_broken.odb openroad -no_init -exit $(PROJECT)/scripts/scan_isolation.tcl

bank: bank-final bank-reports bank-views bank-scan bank-scan-broken bank-scan-isolation bank-scan-isolation-broken
	tclsh $(PROJECT)/scripts/audit_cells.tcl $(CELLS)/approved.txt $(BANK)/final.odb fakeram_256x64

bank-audit: cells
	tclsh $(PROJECT)/scripts/audit_cells.tcl $(CELLS)/approved.txt $(BANK)/synth.v fakeram_256x64
	tclsh $(PROJECT)/scripts/audit_cells.tcl $(CELLS)/approved.txt $(BANK)/placed.odb fakeram_256x64

bank-check:
	$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DESIGN=$(or $(CHECK_DESIGN),$(BANK)/placed.odb) CHECK_START=$(BANK_RESULTS)/2_floorplan.odb

bank-ci: bank-place bank-audit bank-check

clean-bank:
	rm -rf $(BANK)

# Restart from a stage: make -C flow clean-bank-cts bank
clean-bank-floorplan:
	$(BANK_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish

clean-bank-place:
	$(BANK_ORFS) clean_place clean_cts clean_route clean_finish

clean-bank-cts:
	$(BANK_ORFS) clean_cts clean_route clean_finish

clean-bank-route:
	$(BANK_ORFS) clean_route clean_finish

clean-bank-final:
	$(BANK_ORFS) clean_finish
	$(BANK_ECO_ORFS) clean_finish
	rm -f $(BANK_ECO_STAMP)

# Top level
top-%:
	$(MAKE) --no-print-directory -C bled_ipt $* NUM_CORES=$(NUM_CORES)

# Flat timing and clock report
# Both read the Liberty lists of the bank's configuration, which hold every flavour in the
# cell list and the SRAM's typical view.
bank_config_value = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/ipt_bank/config.mk \
	WORK_HOME=$(BANK) print-$(1) | sed -n 's/^$(1): //p')
CORNER_LIBS_SS = $(call bank_config_value,SLOW_LIB_FILES)
CORNER_LIBS_FF = $(call bank_config_value,FAST_LIB_FILES)
CORNER_LIBS_TT = $(call bank_config_value,TYPICAL_LIB_FILES)
CORNER_VIEW_SS = slow
CORNER_VIEW_FF = fast
CORNER_VIEW_TT = typical

# Flat timing of the top with every bank's netlist and parasitics: make -C flow flat-timing.
# FLAT_LEVEL=ipt_bank times the bank alone.
FLAT_LEVEL ?= bled_ipt
FLAT_BANK ?= $(BANK)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF TT
FLAT_THREADS ?= $(NUM_CORES)
# Loaded drivers that a SPEF may leave without parasitics
FLAT_UNANNOTATED_LIMIT ?= 0
ifeq ($(FLAT_LEVEL),ipt_bank)
FLAT_OUT ?= $(BUILD)/flat_timing/ipt_bank
FLAT_SDC ?= $(PROJECT)/constraints/ipt_bank.sdc
FLAT_DESIGN_SETTINGS = FLAT_DESIGN=ipt_bank FLAT_NETLISTS="$(FLAT_BANK)/final.v" \
	FLAT_SPEF=$(FLAT_BANK)/final.spef
else
FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(BUILD)/bled_ipt/final.v
FLAT_TOP_SPEF ?= $(BUILD)/bled_ipt/final.spef
FLAT_SDC ?= $(PROJECT)/constraints/bled_ipt.sdc
FLAT_DESIGN_SETTINGS = FLAT_DESIGN=bled_ipt FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_BANK)/final.v" \
	FLAT_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK=ipt_bank FLAT_BLOCK_COUNT=8 FLAT_BLOCK_SPEF=$(FLAT_BANK)/final.spef
endif

flat-timing:
	@$(FLAT_DESIGN_SETTINGS) FLAT_SDC=$(FLAT_SDC) FLAT_OUT=$(FLAT_OUT) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
		FLAT_THREADS=$(FLAT_THREADS) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_NOTE="$(FLAT_NOTE)" \
		$(foreach corner,$(FLAT_CORNERS),FLAT_LIBS_$(corner)="$(CORNER_LIBS_$(corner))") \
		sta -no_init -no_splash -exit $(PROJECT)/scripts/flat_timing.tcl

# Clock insertion, skew and tree slew of a routed level, one corner a session:
# make -C flow clock-report LEVEL=ipt_bank
LEVEL ?= ipt_bank
CLOCK_DIR ?= $(BUILD)/$(LEVEL)
CLOCK_OUT ?= $(CLOCK_DIR)
CLOCK_SDC ?= $(PROJECT)/constraints/$(LEVEL).sdc
# Shift mode holds the clock gates' test enable at 1, and OpenSTA then passes no edge through
# ICGx1, so the tree is measured in func mode.
CLOCK_MODE ?= func
CLOCK_CORNERS ?= SS FF TT
CLOCK_BANK_VIEWS ?= $(BANK)/views
clock_view = $(if $(filter bled_ipt,$(LEVEL)),$(CLOCK_BANK_VIEWS)/ipt_bank_$(CORNER_VIEW_$(1)).lib)

clock-report:
	mkdir -p $(CLOCK_OUT)
	@$(foreach corner,$(CLOCK_CORNERS),CLOCK_DESIGN=$(CLOCK_DIR)/final.odb CLOCK_SPEF=$(CLOCK_DIR)/final.spef \
		CLOCK_SDC=$(CLOCK_SDC) CLOCK_MODE=$(CLOCK_MODE) CLOCK_CORNER=$(corner) \
		CLOCK_LIBS="$(CORNER_LIBS_$(corner)) $(call clock_view,$(corner))" \
		CLOCK_OUT=$(CLOCK_OUT)/clock_report_$(corner).txt \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT)/scripts/clock_report.tcl &&) true

# Worst setup path from each input group of the routed top, at one corner, for the run records:
# make -C flow port-paths (output in build/bled_ipt/port_paths_SS.txt)
PATHS_CORNER ?= SS
PATHS_FROM ?= upd_cmd_data* upd_cmd_valid lk0_req_* lk1_req_* pt_in_data*
PATHS_OUT ?= $(BUILD)/bled_ipt/port_paths_$(PATHS_CORNER).txt

port-paths:
	@PATHS_DESIGN=$(BUILD)/bled_ipt/final.odb PATHS_SPEF=$(BUILD)/bled_ipt/final.spef \
		PATHS_SDC=$(PROJECT)/constraints/bled_ipt.sdc PATHS_MODE=func PATHS_CORNER=$(PATHS_CORNER) \
		PATHS_LIBS="$(CORNER_LIBS_$(PATHS_CORNER)) $(CLOCK_BANK_VIEWS)/ipt_bank_$(CORNER_VIEW_$(PATHS_CORNER)).lib" \
		PATHS_FROM="$(PATHS_FROM)" PATHS_OUT=$(PATHS_OUT) \
		openroad -no_init -no_splash -threads 1 -exit $(PROJECT)/scripts/port_paths.tcl

.PHONY: flat-timing clock-report port-paths
