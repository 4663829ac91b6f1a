# Bled-IPT build entry points. Every target runs from the repository root.

# The recorded runs used six threads, and placement and routing follow the thread count.
NUM_CORES ?= 6
SIGNOFF ?= signoff

.PHONY: all model model-all bench bank-place bank top-place top views signoff checks ci clean

all: bank top

# Protocol models and the reference model (outside CI)
model:
	$(MAKE) -C model model

model-all: model
	$(MAKE) -C model reference-test throughput

# Bench on the RTL, both levels
bench:
	$(SIGNOFF) run signoff/ipt_bank.toml --only lock,design,bench
	$(SIGNOFF) run signoff/bled_ipt.toml --only lock,design,bench

# Bank partition
bank-place:
	$(MAKE) -C flow bank-place NUM_CORES=$(NUM_CORES)

bank:
	$(MAKE) -C flow bank NUM_CORES=$(NUM_CORES)

# Top level
top-place:
	$(MAKE) -C flow top-place NUM_CORES=$(NUM_CORES)

top: bank
	$(MAKE) -C flow top-handoff NUM_CORES=$(NUM_CORES)

# Full sign-off of both levels from a clean checkout, with the project's own checks: scan
# shift through every chain, clock insertion and skew at every corner, flat timing across the
# hierarchy, the four-state reset simulation and the reorder-buffer sweep.
# The top is placed on one thread on the bank's early views while the bank is routed on 14,
# and the bank's sign-off runs beside the top's clock tree, so that at most 15 threads run at
# once. The bank on 6 threads took 130 minutes beside the top's placement on 8, which was done
# after 13, and was the longest stage of the first clean build. Each stage's wall
# time goes to build/schedule.csv and its output to build/logs. A build stage that fails stops
# the run; every check runs even when an earlier one fails, and the target fails if any did.
STAGE = scripts/stage.sh

signoff:
	@mkdir -p build/logs && rm -f build/schedule.csv
	@$(STAGE) bank-clock-tree 6 $(MAKE) -C flow bank-early-views NUM_CORES=6
	@$(STAGE) bank 14 $(MAKE) -C flow bank NUM_CORES=14 & bank=$$!; \
	$(STAGE) top-place 1 $(MAKE) -C flow/bled_ipt place TOP_THREADS=1; top=$$?; \
	wait $$bank && test $$top -eq 0
	@$(STAGE) bank-signoff 6 $(SIGNOFF) run signoff/ipt_bank.toml -j 6 & bank=$$!; \
	$(STAGE) top-clock-tree 8 $(MAKE) -C flow/bled_ipt grt TOP_THREADS=8; top=$$?; \
	wait $$bank; echo $$? >build/logs/bank-signoff.status; test $$top -eq 0
	@$(STAGE) top-route 14 $(MAKE) -C flow/bled_ipt route TOP_THREADS=8 TOP_ROUTE_THREADS=14
	@$(STAGE) top-finish 8 $(MAKE) -C flow/bled_ipt flow-final TOP_THREADS=8
	@$(STAGE) top-eco 14 $(MAKE) -C flow/bled_ipt route-eco2 TOP_THREADS=8 TOP_ROUTE_THREADS=14
	@$(STAGE) top-views 8 $(MAKE) -C flow/bled_ipt handoff TOP_THREADS=8
	@status=$$(cat build/logs/bank-signoff.status); \
	$(STAGE) top-signoff 9 $(SIGNOFF) run signoff/bled_ipt.toml -j 9 & top=$$!; \
	$(STAGE) checks 6 $(MAKE) checks NUM_CORES=6 || status=1; \
	wait $$top || status=1; \
	exit $$status

# Our own checks on the built levels
checks:
	@status=0; \
	$(MAKE) -C flow bank-scan bank-scan-broken top-scan top-scan-broken top-scan-isolation top-scan-isolation-broken top-audit NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) -C flow clock-report LEVEL=ipt_bank NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) -C flow clock-report LEVEL=bled_ipt NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) -C flow flat-timing NUM_CORES=$(NUM_CORES) || status=1; \
	tests/four_state_reset/run.sh || status=1; \
	tests/rob_sweep/run.sh || status=1; \
	exit $$status

ci:
	.ci/run

# Hand-off package of both levels: make handoff
include flow/handoff.mk

clean:
	rm -rf build/*
