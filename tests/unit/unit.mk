# Unit testbenches in Verilator

UNIT_DIR ?= $(BUILD)/unit

.PHONY: unit

unit:
	PDK_ROOT=$(PDK_ROOT) BUILD_DIR=$(UNIT_DIR) bash tests/unit/run.sh
