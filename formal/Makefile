# Protocol models

.PHONY: model

model:
	@command -v rumur >/dev/null 2>&1 || { echo "FAIL: rumur not found, install the rumur package"; exit 1; }
	bash run_models.sh
