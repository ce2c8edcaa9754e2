include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

print-%:
	@echo '$($*)'

# EFFECTIVE SETTINGS
# Every setting that the flow's files give a level, as the flow sees it, one per line.
SETTING_NAMES = $(sort $(foreach name,$(.VARIABLES),$(if $(filter file,$(origin $(name))),$(name))))
.PHONY: settings
settings:
	@$(foreach name,$(filter-out MAKEFILE_LIST MAKEFLAGS CURDIR SHELL .DEFAULT_GOAL SETTING_NAMES,$(SETTING_NAMES)),echo 'export $(name) = $($(name))';)
