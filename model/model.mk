# Reference model and test cases

MODEL_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: cases cases-check delay-error

cases:
	$(MODEL_PYTHON) model/gen_cases.py

cases-check:
	$(MODEL_PYTHON) model/gen_cases.py --check

delay-error:
	$(MODEL_PYTHON) model/delay_error.py

test: cases-check delay-error
