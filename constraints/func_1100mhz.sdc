# 1.1 GHz GRADE
# The grade keeps every port budget in time, so only the core period changes.
set clk_period 909
source [file join [file dirname [file normalize [info script]]] func.sdc]
