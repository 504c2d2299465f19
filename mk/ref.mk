# Reference model

REF_BUILD := $(BUILD)/ref

.PHONY: ref
ref:
	@mkdir -p $(REF_BUILD)
	@python3 -c "import pytest" || { echo "ref: pytest is not installed (pip install pytest)"; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -v -p no:cacheprovider --junitxml=$(REF_BUILD)/tests.xml model/test_pob_ref.py
	PYTHONDONTWRITEBYTECODE=1 python3 model/pob_ref.py rates > $(REF_BUILD)/rates.txt
	@cat $(REF_BUILD)/rates.txt
