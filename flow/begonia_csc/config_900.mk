# 900 MHZ GRADE
# Release 1.2's settings. The flow's SDC comes from the project's make.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
