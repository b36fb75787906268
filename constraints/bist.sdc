# bist select
# The ring sets this register for a memory test and leaves it set until the
# test ends. Holding it at 1 times the macros' BIST ports at the core clock
# in place of their functional ports.
set_case_analysis 1 [get_pins {u_core/u_mbist/bist_select*/Q}]
