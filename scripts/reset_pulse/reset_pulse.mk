# Short reset simulation and reset pin widths

RESET_PULSE_BUILD ?= build/reset_pulse
RESET_PULSE_NETLIST ?= $(RESULTS)/6_final.v
RESET_PULSE_PARASITICS ?= $(SIGNOFF_PARASITICS)
RESET_PULSE_WIDTHS ?= 500,1000,2000,4000,7000
RESET_PULSE_CPUS ?= $(CPUS)
RESET_PULSE_ARGS ?=
RESET_WIDTH_ARGS ?=
RESET_PULSE_SIM := tools/reset_pulse/simulate.sh
RESET_PULSE_RUN = taskset -c $(RESET_PULSE_CPUS) python3 scripts/reset_pulse/reset_pulse.py \
  --netlist $(RESET_PULSE_NETLIST) --simulate $(RESET_PULSE_SIM) --build $(RESET_PULSE_BUILD) \
  --widths $(RESET_PULSE_WIDTHS) $(RESET_PULSE_ARGS)

# Simulate short resets on the RTL and the routed netlist, without delays
reset-pulse:
	@mkdir -p $(RESET_PULSE_BUILD)
	$(RESET_PULSE_RUN)

# Time the reset pins on the sign-off's parasitics, and write the delays of the slow corner
reset-width:
	@mkdir -p $(RESET_PULSE_BUILD)
	taskset -c $(RESET_PULSE_CPUS) python3 scripts/reset_pulse/reset_width.py --netlist $(RESET_PULSE_NETLIST) \
	  --parasitics $(RESET_PULSE_PARASITICS) --build $(RESET_PULSE_BUILD) $(RESET_WIDTH_ARGS)

# Add the timed cases on the delays that reset-width wrote
reset-pulse-timed: reset-width
	$(RESET_PULSE_RUN) --sdf $(RESET_PULSE_BUILD)/slow.sdf

.PHONY: reset-pulse reset-width reset-pulse-timed
