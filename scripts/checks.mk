# Project checks

# Inputs of the checks
# The scan check takes the SCAN_STAGE checkpoint of both levels, as its
# netlist where the stage has written one (6_final.v) and as its database
# otherwise. For the final netlists of both levels, run
#   make checks SCAN_STAGE=6_final LATENCY_TOP=build/btag_top/6_final.v LATENCY_ENGINE=build/btag_engine/6_final.v
BROADCAST_LIMIT ?= 5
LATENCY_TOP ?= build/btag_top/1_synth.v
LATENCY_ENGINE ?= build/btag_engine/1_synth.v
SCAN_STAGE ?= 3_place
FOURSTATE_RTL ?= rtl
scan_input = $(firstword $(wildcard build/$(1)/$(SCAN_STAGE).v) build/$(1)/$(SCAN_STAGE).odb)
SCAN_ENGINE ?= $(call scan_input,btag_engine)
SCAN_TOP ?= $(call scan_input,btag_top)

.PHONY: checks check-faults
.PHONY: check-fourstate check-fourstate-fault
.PHONY: check-broadcast-latency check-broadcast-latency-fault
.PHONY: check-scan check-scan-btag_engine check-scan-btag_top check-scan-fault

checks: check-fourstate check-broadcast-latency check-scan
check-faults: check-fourstate-fault check-broadcast-latency-fault check-scan-fault

# Four-state outputs after reset
check-fourstate:
	@echo "[check] four-state outputs of btag_top after reset"
	@scripts/fourstate/run.sh $(FOURSTATE_RTL) $(CHECKS)/fourstate

# The check must fail on an RTL copy in which the ring nodes' settle counter
# has lost its reset
check-fourstate-fault:
	@echo "[check] four-state check on RTL with a reset removed, expected to fail"
	@rm -rf $(CHECKS)/fourstate_fault
	@mkdir -p $(CHECKS)/fourstate_fault
	@cp -r rtl $(CHECKS)/fourstate_fault/rtl
	@sed -i '/^ *settle_count <= 3.d0;$$/d' $(CHECKS)/fourstate_fault/rtl/ring_frame.v
	@if cmp -s rtl/ring_frame.v $(CHECKS)/fourstate_fault/rtl/ring_frame.v; then \
		echo "check-fourstate-fault: the reset of settle_count was not found"; exit 1; fi
	@if scripts/fourstate/run.sh $(CHECKS)/fourstate_fault/rtl $(CHECKS)/fourstate_fault \
		> $(CHECKS)/fourstate_fault/check.log 2>&1; then \
		cat $(CHECKS)/fourstate_fault/check.log; \
		echo "check-fourstate-fault: the check passed the faulty RTL"; exit 1; fi
	@grep '^fourstate: unknown' $(CHECKS)/fourstate_fault/check.log | head -n 4
	@tail -n 1 $(CHECKS)/fourstate_fault/check.log
	@echo "check-fourstate-fault: unknown outputs found as expected"

# Broadcast latency, the same for every engine and within the limit
check-broadcast-latency: $(LATENCY_TOP) $(LATENCY_ENGINE)
	@echo "[check] broadcast latency of every engine instance in $(LATENCY_TOP)"
	@scripts/broadcast_latency/run.sh $(LATENCY_TOP) $(LATENCY_ENGINE) $(BROADCAST_LIMIT) $(CHECKS)/broadcast_latency

# The check must fail with an extra register before one engine, and with a
# limit of 1
check-broadcast-latency-fault: $(LATENCY_TOP) $(LATENCY_ENGINE)
	@echo "[check] broadcast latency with an extra register and with a limit of 1, expected to fail"
	@rm -rf $(CHECKS)/broadcast_latency_fault
	@mkdir -p $(CHECKS)/broadcast_latency_fault
	@scripts/broadcast_latency/add_register.sh $(LATENCY_TOP) $(CHECKS)/broadcast_latency_fault/btag_top.v u_engine_2
	@if scripts/broadcast_latency/run.sh $(CHECKS)/broadcast_latency_fault/btag_top.v $(LATENCY_ENGINE) \
		$(BROADCAST_LIMIT) $(CHECKS)/broadcast_latency_fault > $(CHECKS)/broadcast_latency_fault/register.log 2>&1; then \
		cat $(CHECKS)/broadcast_latency_fault/register.log; \
		echo "check-broadcast-latency-fault: the check passed an extra register"; exit 1; fi
	@grep -E '^(u_engine_2|broadcast latency: the instances differ)' $(CHECKS)/broadcast_latency_fault/register.log
	@grep -q '^broadcast latency: the instances differ' $(CHECKS)/broadcast_latency_fault/register.log
	@if scripts/broadcast_latency/run.sh $(LATENCY_TOP) $(LATENCY_ENGINE) \
		1 $(CHECKS)/broadcast_latency_fault > $(CHECKS)/broadcast_latency_fault/limit.log 2>&1; then \
		cat $(CHECKS)/broadcast_latency_fault/limit.log; \
		echo "check-broadcast-latency-fault: the check passed a limit of 1"; exit 1; fi
	@grep '^broadcast latency: .* exceeds the limit of 1$$' $(CHECKS)/broadcast_latency_fault/limit.log
	@echo "check-broadcast-latency-fault: both faults found as expected"

# Scan shift through every chain of both levels
# The top's chains run through the engine's, so the engine is traced first.
check-scan: check-scan-btag_engine check-scan-btag_top

check-scan-btag_engine: $(SCAN_ENGINE)
	@echo "[check] scan shift of btag_engine"
	@scripts/scan_shift/run.sh btag_engine $< $(CHECKS)/scan

check-scan-btag_top: $(SCAN_TOP) check-scan-btag_engine
	@echo "[check] scan shift of btag_top"
	@scripts/scan_shift/run.sh btag_top $< $(CHECKS)/scan

# The check must fail on an engine netlist with one SCD pin tied low, and on
# a top whose lockup latches are broken
# The top's case reads the engine's netlist and chains from the passing run.
check-scan-fault: $(SCAN_ENGINE) $(SCAN_TOP) check-scan-btag_engine
	@echo "[check] scan shift with one SCD pin tied low, expected to fail"
	@rm -rf $(CHECKS)/scan_fault $(CHECKS)/scan_fault_top
	@mkdir -p $(CHECKS)/scan_fault $(CHECKS)/scan_fault_top
	@if scripts/scan_shift/run.sh btag_engine $(SCAN_ENGINE) $(CHECKS)/scan_fault broken \
		> $(CHECKS)/scan_fault/check.log 2>&1; then \
		cat $(CHECKS)/scan_fault/check.log; \
		echo "check-scan-fault: the check passed a broken chain"; exit 1; fi
	@grep -E '^scan (btag_engine: SCD|shift: chain [0-9]+, [0-9]+ flops, first)|FAIL' $(CHECKS)/scan_fault/check.log
	@grep -q '^scan shift: [0-9]* chains failed' $(CHECKS)/scan_fault/check.log
	@echo "[check] scan chains of a top with broken lockup latches, expected to fail"
	@cp $(CHECKS)/scan/btag_engine.v $(CHECKS)/scan/btag_engine_chains.txt $(CHECKS)/scan_fault_top/
	@if scripts/scan_shift/run.sh btag_top $(SCAN_TOP) $(CHECKS)/scan_fault_top broken \
		> $(CHECKS)/scan_fault_top/check.log 2>&1; then \
		cat $(CHECKS)/scan_fault_top/check.log; \
		echo "check-scan-fault: the check passed broken lockup latches"; exit 1; fi
	@grep -E '^scan btag_top: (scan_lockup|chain [35] |FAIL)' $(CHECKS)/scan_fault_top/check.log
	@grep -q '^scan btag_top: chain 3 mixes clocks' $(CHECKS)/scan_fault_top/check.log
	@grep -q '^scan btag_top: chain 5 enters u_engine_2 without a lockup latch' $(CHECKS)/scan_fault_top/check.log
	@echo "check-scan-fault: the broken chain and lockup latches found as expected"
