# FOUR-STATE RESET CHECK
RESET_X_DIR := build/reset-x

.PHONY: reset-x

reset-x:
	bash scripts/reset_x_check.sh rtl $(RESET_X_DIR)
