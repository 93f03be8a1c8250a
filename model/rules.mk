MODEL_CASE_ROOT := tests/cases

.PHONY: cases model-test

cases:
	python3 -m model.gen_cases --out $(MODEL_CASE_ROOT)

model-test:
	python3 -m model.test_model
