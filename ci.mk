# CHECKS RUN BY CONTINUOUS INTEGRATION

CI_DIR := build/ci

.PHONY: ci model-test cases-check tables-check bench function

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

ci: model-test cases-check tables-check function flow xcheck
