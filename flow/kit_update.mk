# KIT UPDATE
# The late library update goes into a copy of the installed kit, never into the
# kit itself, so the frozen build keeps reading the stock platform. The ECO
# flow takes KIT_UPDATE_PLATFORM as its PLATFORM_DIR. Its setRC.tcl is already
# scaled, so the ECO must call set_wire_estimates without a scale.
KIT_UPDATE_DIR := $(BUILD)/kit
KIT_UPDATE_PLATFORM := $(KIT_UPDATE_DIR)/asap7
KIT_UPDATE_REPORT := $(KIT_UPDATE_DIR)/kit_update.txt
KIT_UPDATE_RULES := $(KIT_UPDATE_PLATFORM)/rcx_patterns.rules
KIT_UPDATE_BANNED := $(KIT_UPDATE_PLATFORM)/banned_cells.tcl
KIT_UPDATE_INPUTS := scripts/kit_update.py scripts/banned_cells.py \
    $(shell find $(KIT_DIR) -type f | LC_ALL=C sort)

$(STAMPS)/kit-update.stamp: $(KIT_UPDATE_INPUTS) FORCE
	$(call stamp)

$(KIT_UPDATE_REPORT): $(STAMPS)/kit-update.stamp
	python3 scripts/kit_update.py --kit $(KIT_DIR) --out $(KIT_UPDATE_DIR)

$(KIT_UPDATE_RULES) $(KIT_UPDATE_BANNED): $(KIT_UPDATE_REPORT)

.PHONY: kit-update
kit-update: $(KIT_UPDATE_REPORT)
