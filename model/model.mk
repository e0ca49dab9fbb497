PYTHON ?= python3
MODEL_BUILD := build/model
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: program cases model-check

program:
	$(MODEL_ENV) $(PYTHON) model/zfp_schedule.py --package rtl/zfp_program_pkg.sv --summary $(MODEL_BUILD)/schedule.txt
	verilator --lint-only rtl/zfp_program_pkg.sv
	yosys -q -p "read_slang rtl/zfp_program_pkg.sv"

cases:
	$(MODEL_ENV) $(PYTHON) model/zfp_cases.py --output tests/cases

model-check:
	rm -rf $(MODEL_BUILD)/check
	$(MODEL_ENV) $(PYTHON) model/zfp_schedule.py --package $(MODEL_BUILD)/check/zfp_program_pkg.sv --summary $(MODEL_BUILD)/check/schedule.txt
	diff rtl/zfp_program_pkg.sv $(MODEL_BUILD)/check/zfp_program_pkg.sv
	$(MODEL_ENV) $(PYTHON) model/zfp_cases.py --output $(MODEL_BUILD)/check/cases
	diff -r tests/cases $(MODEL_BUILD)/check/cases
