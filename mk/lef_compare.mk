# outline and pins of two abstracts of the block
LEF_REFERENCE      ?= build/hj_slice/views/hj_slice.lef
LEF_CANDIDATE      ?= build/hj_slice_eco/views/hj_slice.lef
LEF_COMPARE_FOLDER ?= $(CHECKS)/lef_compare

.PHONY: check-lef-compare check-lef-compare-fails

check-lef-compare:
	@rm -rf $(LEF_COMPARE_FOLDER) && mkdir -p $(LEF_COMPARE_FOLDER)
	@test -f $(LEF_REFERENCE) || (echo "check-lef-compare: no reference abstract $(LEF_REFERENCE)"; exit 1)
	@test -f $(LEF_CANDIDATE) || (echo "check-lef-compare: no candidate abstract $(LEF_CANDIDATE)"; exit 1)
	@echo "check-lef-compare: $(LEF_CANDIDATE) against $(LEF_REFERENCE)"
	@$(PYTHON_EXE) scripts/check_lef_compare.py --reference $(LEF_REFERENCE) --candidate $(LEF_CANDIDATE) \
	    > $(LEF_COMPARE_FOLDER)/compare.log 2>&1; \
	    status=$$?; grep -E '^(FAIL |not shown: |check_lef_compare: )' $(LEF_COMPARE_FOLDER)/compare.log || \
	    tail -5 $(LEF_COMPARE_FOLDER)/compare.log; exit $$status

# one M5 pin of four moved by a track
check-lef-compare-fails:
	@if $(CHECK_MAKE) check-lef-compare LEF_REFERENCE=tests/cases/check_lef_compare/reference.lef \
	    LEF_CANDIDATE=tests/cases/check_lef_compare/candidate.lef LEF_COMPARE_FOLDER=$(CHECKS)/lef_compare_case; then \
	    echo "check-lef-compare passed tests/cases/check_lef_compare"; exit 1; \
	fi
	@grep -q '^FAIL pin s_tuple_tvalid: M5 ' $(CHECKS)/lef_compare_case/compare.log && \
	    grep -q '^check_lef_compare: .*, 1 difference$$' $(CHECKS)/lef_compare_case/compare.log || \
	    (echo "check-lef-compare did not find the moved pin alone"; exit 1)
	@echo "check-lef-compare refuses tests/cases/check_lef_compare"
