# REFERENCE MODEL
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: model-test cases
model-test: ## reference model self-test
	$(MODEL_ENV) $(PYTHON) model/test_model.py

cases: ## regenerate the test vectors in tests/cases
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py tests/cases
