# Cone counts of the specification

# The top-level testbench runs on a copy of the RTL at each CONES_PER_ENGINE
# that the specification allows, with cases that the model writes at that
# size. Sign-off's bench check builds and runs it, so the simulator and its
# flags are those of `make function`.
CONE_SIZES := 3 4 5
SIZES_RTL ?= rtl
SIZES_OUT ?= build/sizes
SIZES_RUNS ?= cones_lead workload
SIZES_JOBS ?= 4

.PHONY: check-cone-sizes
check-cone-sizes:
	@echo "[check] top-level bench at $(CONE_SIZES) cones an engine, runs $(SIZES_RUNS), RTL from $(SIZES_RTL)"
	@status=0; \
	for size in $(CONE_SIZES); do \
		dir=$(SIZES_OUT)/c$$size; \
		rm -rf $$dir; \
		mkdir -p $$dir/rtl; \
		cp $(SIZES_RTL)/*.v $(SIZES_RTL)/*.vh $$dir/rtl/; \
		sed -i -E "s/^(localparam integer CONES_PER_ENGINE = )[0-9]+;/\1$$size;/" $$dir/rtl/btag_config.vh; \
		if ! grep -q "^localparam integer CONES_PER_ENGINE = $$size;" $$dir/rtl/btag_config.vh; then \
			echo "check-cone-sizes: $$size cones an engine: FAIL, no CONES_PER_ENGINE line in btag_config.vh"; \
			status=1; \
			continue; \
		fi; \
		echo "[check] $$size cones an engine: writing the cases"; \
		if ! python3 tests/gen_cases.py --cones-per-engine $$size --cases $$dir/cases $(SIZES_RUNS) > $$dir/cases.log 2>&1; then \
			tail -n 20 $$dir/cases.log; \
			echo "check-cone-sizes: $$size cones an engine: FAIL, the case generator stopped ($$dir/cases.log)"; \
			status=1; \
			continue; \
		fi; \
		jq --arg dir "$$dir" --arg runs "$(SIZES_RUNS)" \
			'.files |= map($$dir + "/" + .) | .inc = [$$dir + "/rtl"] | .bench.data = [$$dir + "/cases"] | .bench.plusargs = ($$runs | split(" ") | map("+test=" + . + " +cases=" + $$dir + "/cases"))' \
			design.json > $$dir/design.json; \
		printf 'include = ["signoff/btag_top.limits.toml", "signoff/btag_top_common.toml"]\ndesign = "%s/design.json"\n' $$dir \
			> $$dir/btag_top.toml; \
		echo "[check] $$size cones an engine: running the bench"; \
		signoff run $$dir/btag_top.toml --only bench --out $$dir/signoff -j $(SIZES_JOBS) > $$dir/signoff.log 2>&1 || true; \
		if [ ! -f $$dir/signoff/report.json ]; then \
			tail -n 20 $$dir/signoff.log; \
			echo "check-cone-sizes: $$size cones an engine: FAIL, the bench check wrote no report"; \
			status=1; \
			continue; \
		fi; \
		for run in $(SIZES_RUNS); do \
			log="$$dir/signoff/bench/run.test=$$run,cases=cases.log"; \
			result=$$(jq -r --arg run "test=$$run,cases=cases" '.checks.bench.items[]? | select(.name == "run/" + $$run) | .status' $$dir/signoff/report.json || true); \
			summary=$$(grep -h '^decisions: ' "$$log" 2>/dev/null | tail -n 1 || true); \
			echo "check-cone-sizes: $$size cones an engine, test=$$run: $${result:-missing}, $${summary:-no summary}"; \
			if [ "$$result" != pass ]; then \
				grep -m 3 '^ERROR' "$$log" 2>/dev/null | sed 's/^/    /' || true; \
				status=1; \
			fi; \
		done; \
		if [ "$$(jq -r '.checks.bench.status' $$dir/signoff/report.json || true)" != pass ]; then \
			status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-cone-sizes: FAIL"; else echo "check-cone-sizes: PASS"; fi; \
	exit $$status
