# Reference model and Murphi models

MODEL_BUILD := build/model
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: model model-test model-cases model-mutants

# Run outside CI, each Murphi model within five minutes on two threads
model: model-test model-cases
	$(MODEL_PYTHON) model/check_models.py --build $(MODEL_BUILD)

model-test:
	cd model && $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider test_wbf_model.py

# Check that the committed cases match their generator
model-cases:
	$(MODEL_PYTHON) model/make_cases.py --out $(MODEL_BUILD)/cases
	for file in $(MODEL_BUILD)/cases/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

model-mutants:
	$(MODEL_PYTHON) model/check_models.py --build $(MODEL_BUILD) --mutants
