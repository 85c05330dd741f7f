# One openroad run with a level's settings in its environment

include $(DESIGN_CONFIG)
export

.PHONY: stage
stage:
	@mkdir -p $(BUILD_DIR)/logs
	/usr/bin/time -f '$(notdir $(SCRIPT)): %e s, %M KB' \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) -log $(LOG) $(SCRIPT)
