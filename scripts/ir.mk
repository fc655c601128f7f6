# Static drop through both levels

IR_ENGINE_DB ?= build/btag_engine/6_final.odb
IR_ENGINE_SPEF ?= build/btag_engine/6_final_tt_025C_1v80.spef
IR_TOP_DB ?= build/btag_top/6_final.odb
IR_TOP_SPEF ?= build/btag_top/6_final_tt_025C_1v80.spef
IR_ENGINE_SIGNOFF ?= build/signoff/btag_engine
IR_TOP_SIGNOFF ?= build/signoff/btag_top
IR_LIMIT_PCT ?= 3.0
IR_SRAM_MW ?= 4.0

IR_RUN = ENGINE_SIGNOFF=$(IR_ENGINE_SIGNOFF) TOP_SIGNOFF=$(IR_TOP_SIGNOFF) \
	IR_LIMIT_PCT=$(IR_LIMIT_PCT) SRAM_MW=$(IR_SRAM_MW) scripts/ir_drop/run.sh \
	$(IR_ENGINE_DB) "$(IR_ENGINE_SPEF)" $(IR_TOP_DB) "$(IR_TOP_SPEF)"

.PHONY: check-ir check-ir-fault

# Each level against its share, and the sum under the worst engine against the limit
check-ir: $(IR_ENGINE_DB) $(IR_TOP_DB)
	@echo "[check] static drop of both levels"
	@$(IR_RUN) $(CHECKS)/ir_drop

# The check must fail on an engine whose grid keeps only its westmost strap
# of each net, so that its rails are fed from the west end alone
check-ir-fault: $(IR_ENGINE_DB) $(IR_TOP_DB)
	@echo "[check] static drop with the engine grid stripped, expected to fail"
	@rm -rf $(CHECKS)/ir_drop_fault
	@mkdir -p $(CHECKS)/ir_drop_fault
	@if $(IR_RUN) $(CHECKS)/ir_drop_fault strip > $(CHECKS)/ir_drop_fault/check.log 2>&1; then \
		cat $(CHECKS)/ir_drop_fault/check.log; \
		echo "check-ir-fault: the check passed a stripped engine grid"; exit 1; fi
	@grep -E '^ir btag_engine: V[A-Z]+ (stripped|worst_mv)' $(CHECKS)/ir_drop_fault/check.log
	@grep '^ir drop: btag_engine V[A-Z]* .* is over its share' $(CHECKS)/ir_drop_fault/check.log
	@tail -n 1 $(CHECKS)/ir_drop_fault/check.log | grep -qx 'ir drop: FAIL'
	@echo "check-ir-fault: the engine's share failed as expected"
