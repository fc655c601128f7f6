# Flat timing across both levels

# Inputs of the flat run, as the sign-off runs write them
FLAT_TOP_NETLIST ?= build/signoff/btag_top/layout/final.v
FLAT_TOP_PARASITICS ?= build/signoff/btag_top/parasitics
FLAT_ENGINE_NETLIST ?= build/signoff/btag_engine/layout/final.v
FLAT_ENGINE_PARASITICS ?= build/signoff/btag_engine/parasitics
FLAT_JOBS ?= 2
FLAT_SESSIONS := FLAT_JOBS=$(FLAT_JOBS) FLAT_MODES="func shift" FLAT_CORNERS="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

.PHONY: check-flat-timing check-flat-timing-engine check-flat-timing-fault check-flat-timing-ring-fault

# Both levels, each engine copy under its own path
check-flat-timing:
	@echo "[check] flat timing of btag_top with its four engines"
	@$(FLAT_SESSIONS) scripts/flat_timing/run.sh btag_top $(CHECKS)/flat_timing/btag_top \
		$(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_PARASITICS) $(FLAT_TOP_NETLIST) $(FLAT_TOP_PARASITICS)

# The engine alone, with its own constraints
check-flat-timing-engine:
	@echo "[check] flat timing of btag_engine"
	@$(FLAT_SESSIONS) scripts/flat_timing/run.sh btag_engine $(CHECKS)/flat_timing/btag_engine \
		$(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_PARASITICS)

# Run the engine alone with one clock port net loaded a thousand times, in
# the functional mode at the slow corner, and expect the check to fail
define flat_fault
	@rm -rf $(CHECKS)/flat_timing/$(1)
	@mkdir -p $(CHECKS)/flat_timing/$(1)/parasitics
	@tclsh scripts/flat_timing/spoil_spef.tcl $(FLAT_ENGINE_PARASITICS)/ss_100C_1v60.spef \
		$(CHECKS)/flat_timing/$(1)/parasitics/ss_100C_1v60.spef $(2) 1000
	@if FLAT_MODES=func FLAT_CORNERS=ss_100C_1v60 scripts/flat_timing/run.sh btag_engine $(CHECKS)/flat_timing/$(1) \
		$(FLAT_ENGINE_NETLIST) $(CHECKS)/flat_timing/$(1)/parasitics > $(CHECKS)/flat_timing/$(1)/check.log 2>&1; then \
		cat $(CHECKS)/flat_timing/$(1)/check.log; \
		echo "$@: the check passed a loaded $(2) net"; exit 1; fi
	@grep -q '^flat timing: FAIL$$' $(CHECKS)/flat_timing/$(1)/check.log
endef

# The insertion delay of clk must fail
check-flat-timing-fault:
	@echo "[check] flat timing with the engine's clock net loaded a thousand times, expected to fail"
	$(call flat_fault,fault,clk)
	@grep -E '^func +ss_100C_1v60 clk insertion +FAIL' $(CHECKS)/flat_timing/fault/check.log
	@echo "check-flat-timing-fault: the insertion delay failed as expected"

# ring_clk is held to the same limits, so its check must fail alone
check-flat-timing-ring-fault:
	@echo "[check] flat timing with the engine's ring clock net loaded a thousand times, expected to fail"
	$(call flat_fault,ring_fault,ring_clk)
	@grep -E '^func +ss_100C_1v60 ring_clk (insertion|skew) +FAIL' $(CHECKS)/flat_timing/ring_fault/check.log
	@grep -E '^func +ss_100C_1v60 clk (insertion|skew) +PASS' $(CHECKS)/flat_timing/ring_fault/check.log
	@echo "check-flat-timing-ring-fault: the ring clock failed as expected, and clk passed"
