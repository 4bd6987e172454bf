# sign-off's mutant check with further seeds on the shipped configurations, one draw after
# another (each takes most of the cores for about two minutes), and their table
DRAW_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10
DRAW_CONFIGS ?= $(DESIGN)_1066 $(DESIGN)_1200 $(DESIGN)_compact
DRAW_OUT     ?= build/mutant_draws

.PHONY: mutant-draws mutant-draws-fails

mutant-draws: shipped-source
	@mkdir -p $(DRAW_OUT)
	@status=0; draws=""; \
	for config in $(DRAW_CONFIGS); do for seed in $(DRAW_SEEDS); do \
	    out=$(DRAW_OUT)/$${config}_seed$$seed; \
	    signoff run signoff/$$config.toml --only mutants --seed $$seed --out $$out > $$out.log 2>&1; \
	    grep -qE '^SIGNOFF (PARTIAL|FAIL)' $$out.log || { echo "mutant-draws: no verdict in $$out.log"; status=1; }; \
	    draws="$$draws $$config:$$seed:$$out"; \
	done; done; \
	python3 scripts/mutant_draws.py $$draws --csv $(DRAW_OUT)/draws.csv || status=1; \
	exit $$status

# a report that names fewer survivors than its figures give must be refused
mutant-draws-fails:
	@if python3 scripts/mutant_draws.py hj_slice_compact:4:tests/cases/mutant_draws/miscounted \
	    --csv build/mutant_draws_case.csv > build/mutant_draws_case.log 2>&1; then \
	    echo "mutant_draws passed tests/cases/mutant_draws/miscounted"; exit 1; fi
	@grep -q 'survivors, 1 named' build/mutant_draws_case.log || (cat build/mutant_draws_case.log; exit 1)
	@echo "mutant_draws refuses tests/cases/mutant_draws/miscounted"
