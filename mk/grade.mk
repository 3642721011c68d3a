# Speed grades. The constraints read the functional clk period in ps from CLK_PERIOD. The layout of every
# level is built for the 1.1 GHz grade (909 ps) and signed off at both grades: each sign-off configuration
# sets its own period, and the own checks that time the design run once for each grade.
CLK_PERIOD ?= 909
export CLK_PERIOD

# grade names, as in the configurations' names (NAME and NAME_1100mhz), and their periods
GRADES = 1000mhz 1100mhz
GRADE_PERIOD_1000mhz = 1000
GRADE_PERIOD_1100mhz = 909
# the configuration of LEVEL at GRADE: $(call grade_config,LEVEL,GRADE)
grade_config = $(if $(filter 1000mhz,$(2)),$(1),$(1)_$(2))
