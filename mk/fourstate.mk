# Four-state reset simulation of the top

FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_BAD_RESET := rst_n

.PHONY: fourstate fourstate-bad

fourstate:
	scripts/fourstate.sh --out $(FOURSTATE_DIR)

# Hold one reset inactive from time 0. This run must end in FAIL and a non-zero exit status.
fourstate-bad:
	scripts/fourstate.sh --out $(FOURSTATE_DIR) --skip-reset $(FOURSTATE_BAD_RESET)
