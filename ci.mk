# CHECKS RUN BY CONTINUOUS INTEGRATION

CI_DIR := build/ci

.PHONY: ci model-test cases-check tables-check bench function antenna-cases

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases-check:
	$(PYTHON) model/cases.py --check tests/cases

tables-check:
	mkdir -p $(CI_DIR)
	$(PYTHON) model/schedule.py --lanes 16 --out $(CI_DIR)/susak_cls_tables.sv
	cmp $(CI_DIR)/susak_cls_tables.sv rtl/susak_cls_tables.sv

bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench --out $(CI_DIR)/bench -j $(NUM_THREADS)

function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j $(NUM_THREADS)

# The strict antenna check on three small layouts (tests/cases/antenna): a gate with no diode and one whose diode
# only Metal2 joins must each be flagged, and one whose diode Metal1 joins must pass. Exit code 1 means flagged,
# anything else that the check did not run.
ANTENNA_CASES := $(CI_DIR)/antenna
antenna-cases:
	rm -rf $(ANTENNA_CASES)
	$(PYTHON) tests/cases/antenna/make_cases.py $(ANTENNA_CASES)
	for case in bad above; do \
	  status=0; $(PYTHON) flow/antenna_strict.py $(ANTENNA_CASES)/$$case.gds antenna_case $(ANTENNA_CASES)/$$case 2 \
	    || status=$$?; \
	  [ $$status -eq 1 ] || { echo "antenna-cases: $$case.gds gave exit code $$status, expected 1"; exit 1; }; \
	done
	$(PYTHON) flow/antenna_strict.py $(ANTENNA_CASES)/good.gds antenna_case $(ANTENNA_CASES)/good 2

ci: model-test cases-check tables-check antenna-cases function flow xcheck
