# 900 MHZ GRADE
# Release 1.2's settings. The flow's SDC comes from the project's make.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# PORT INPUTS
# Flat timing takes the clk inputs' reference from every clk register, the tiles' included, so the
# band's own clk scan input is padded for hold like the data inputs. Chain 17 is on hclk, whose
# registers all lie in the band, so its reference is the same in flat timing as at the top.
export TOP_PADDED_INPUTS = job_valid job_data[*] fill_valid fill_addr[*] fill_word[*] fill_data[*] \
  res_ready scan_in[16]
