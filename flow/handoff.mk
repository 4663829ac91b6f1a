# Hand-off package of both levels, included by the root Makefile: make handoff
# It writes the top's views again and collects the layout of record of both levels into HANDOFF.
# The bank of record (make bank) must be there already.

HANDOFF ?= build/handoff
HANDOFF_TOP ?= build/bled_ipt
HANDOFF_BANK ?= build/ipt_bank
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP)/views
HANDOFF_BANK_VIEWS ?= $(HANDOFF_BANK)/views
HANDOFF_CELLS ?= build/cells
HANDOFF_BROKEN_VIEWS ?= $(HANDOFF)-broken-views
HANDOFF_FLOW_HOME ?= /opt/orfs/flow
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LEVELS = bled_ipt ipt_bank
OPENROAD_SESSION = openroad -no_init -no_splash -threads 1 -exit /dev/stdin

handoff_dir = $(if $(filter bled_ipt,$(1)),$(HANDOFF_TOP),$(HANDOFF_BANK))
handoff_views = $(if $(filter bled_ipt,$(1)),$(HANDOFF_TOP_VIEWS),$(HANDOFF_BANK_VIEWS))

# Slow Liberty of every flavour and the SRAM, as the bank's configuration lists them
HANDOFF_SLOW_LIBS = $(shell $(MAKE) --no-print-directory -C $(HANDOFF_FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/ipt_bank/config.mk WORK_HOME=$(CURDIR)/$(HANDOFF_BANK) \
	print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
handoff_libs = $(HANDOFF_SLOW_LIBS) $(if $(filter bled_ipt,$(1)),$(HANDOFF_BANK_VIEWS)/ipt_bank_slow.lib)

HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS), \
	$(addprefix $(call handoff_dir,$(level))/,final.odb final.v final.gds final.spef scan_chains.txt) \
	$(call handoff_views,$(level))/$(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(level))/$(level)_$(corner).lib))

HANDOFF_OUTPUTS = $(foreach level,$(HANDOFF_LEVELS), \
	$(addprefix $(HANDOFF)/$(level),.lef .gds .def .v _physical.v _scan_chains.txt _scan.txt _gating.txt _audit.txt _views.txt) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))

.PHONY: handoff handoff-top-views handoff-inputs handoff-files handoff-layout handoff-sdc handoff-reports \
	handoff-check-views handoff-check-views-broken handoff-manifest

handoff: handoff-top-views
	$(MAKE) --no-print-directory handoff-manifest

# The top's views, in function and without port drivers, one corner a session
handoff-top-views:
	$(MAKE) -C flow/bled_ipt handoff

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	exit $$missing

# Views, netlists, GDS and parasitics as the flow wrote them
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same extraction.
handoff-files: handoff-inputs
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(foreach level,$(HANDOFF_LEVELS), \
		cp $(call handoff_views,$(level))/$(level).lef $(HANDOFF)/ && \
		$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_views,$(level))/$(level)_$(corner).lib $(HANDOFF)/ && \
			cp $(call handoff_dir,$(level))/final.spef $(HANDOFF)/$(level)_$(corner).spef &&) \
		cp $(call handoff_dir,$(level))/final.v $(HANDOFF)/$(level).v && \
		cp $(call handoff_dir,$(level))/final.gds $(HANDOFF)/$(level).gds && \
		cp $(call handoff_dir,$(level))/scan_chains.txt $(HANDOFF)/$(level)_scan_chains.txt &&) true
	@grep -q fakeram_256x64 $(HANDOFF)/bled_ipt.gds || \
		{ echo "handoff: $(HANDOFF)/bled_ipt.gds holds no bank layout"; exit 1; }

# DEF and the netlist with supplies and physical cells, from the routed database
handoff-layout: handoff-files
	$(foreach level,$(HANDOFF_LEVELS), \
		printf '%s\n' 'read_db $(call handoff_dir,$(level))/final.odb' \
			'write_def $(HANDOFF)/$(level).def' \
			'write_verilog -include_pwr_gnd $(HANDOFF)/$(level)_physical.v' | $(OPENROAD_SESSION) &&) true

# Constraints of each mode as plain SDC, port budgets from the clock ports, one session a mode
handoff-sdc: handoff-layout
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
		printf '%s\n' 'foreach library {$(call handoff_libs,$(level))} { read_liberty $$library }' \
			'read_db $(call handoff_dir,$(level))/final.odb' \
			'set ::env(SIGNOFF_MODE) $(mode)' \
			'read_sdc constraints/$(level).sdc' \
			'write_sdc -no_timestamp $(HANDOFF)/$(level)_$(mode).sdc' | $(OPENROAD_SESSION) &&)) true

# Test, clock-gating and cell-list reports
# The audit's own verdict is in its report. Only a run that can't judge (status 2) stops here.
handoff-reports: handoff-sdc
	$(foreach level,$(HANDOFF_LEVELS), \
		SCAN_DESIGN=$(call handoff_dir,$(level))/final.odb SCAN_CHAINS=$(call handoff_dir,$(level))/scan_chains.txt \
		SCAN_BLOCK_CHAINS=$(if $(filter bled_ipt,$(level)),$(HANDOFF_BANK)/scan_chains.txt) \
		SCAN_OUT=$(HANDOFF)/$(level)_scan.txt openroad -no_init -no_splash -threads 1 -exit scripts/scan_report.tcl && \
		GATING_DESIGN=$(call handoff_dir,$(level))/final.odb GATING_OUT=$(HANDOFF)/$(level)_gating.txt \
		openroad -no_init -no_splash -threads 1 -exit scripts/gating_report.tcl && \
		{ tclsh scripts/audit_cells.tcl $(HANDOFF_CELLS)/approved.txt $(call handoff_dir,$(level))/final.odb \
			$(if $(filter bled_ipt,$(level)),ipt_bank,fakeram_256x64) >$(HANDOFF)/$(level)_audit.txt; \
			test $$? -le 1; } && \
		cat $(HANDOFF)/$(level)_audit.txt &&) true

# Every LEF pin in each Liberty view and in both netlists, with its direction and bus width
handoff-check-views: handoff-reports
	@$(foreach level,$(HANDOFF_LEVELS), \
		python3 scripts/check_views.py --lef $(HANDOFF)/$(level).lef \
			--liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib) \
			--netlist $(HANDOFF)/$(level).v $(HANDOFF)/$(level)_physical.v >$(HANDOFF)/$(level)_views.txt; \
		status=$$?; cat $(HANDOFF)/$(level)_views.txt; test $$status -eq 0 &&) true

# The same check on broken copies of the top's views, each of which must fail
handoff-check-views-broken: handoff-check-views
	tests/check_views/run.sh $(HANDOFF)/bled_ipt.lef $(HANDOFF)/bled_ipt_slow.lib $(HANDOFF)/bled_ipt.v \
		$(HANDOFF_BROKEN_VIEWS)

# Name, size in bytes and SHA-256 of every file
handoff-manifest: handoff-check-views-broken
	@missing=0; \
	for file in $(HANDOFF_OUTPUTS); do \
		test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0
	cd $(HANDOFF) && { \
		echo "# file, size in bytes, sha256; written by make handoff (flow/handoff.mk)"; \
		for file in $$(ls | grep -v '^MANIFEST$$' | sort); do \
			echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
		done; } >MANIFEST
	@echo "handoff: $$(($$(wc -l <$(HANDOFF)/MANIFEST) - 1)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"
