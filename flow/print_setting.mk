include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

print-%:
	@echo '$($*)'
