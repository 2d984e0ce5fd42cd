# Prints the engine's RTL files as its flow configuration lists them.
PLATFORM_DIR ?=
include $(dir $(lastword $(MAKEFILE_LIST)))../xhd_engine/config.mk

print:
	@echo $(VERILOG_FILES)
