# 900 MHZ GRADE
# The 800 MHz grade's settings. The flow's SDC comes from the project's make.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
