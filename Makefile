# Bled-IPT build entry points. Every target runs from the repository root.

# The recorded runs used six threads, and placement and routing follow the thread count.
NUM_CORES ?= 6
SIGNOFF ?= signoff

.PHONY: all model model-all bench bank-place bank top-place top views signoff ci clean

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
# hierarchy, the four-state reset simulation and the reorder-buffer sweep
# Every step runs even when an earlier one fails, and the target fails if any did.
signoff: bank top
	@status=0; \
	$(SIGNOFF) run signoff/ipt_bank.toml || status=1; \
	$(SIGNOFF) run signoff/bled_ipt.toml || status=1; \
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
