# Simulator commands for the checks in checks.mk
#
# Words, filled in by the calling script: {top} is the bench's module and {files} a file of source paths.

# A gate-level netlist in four states with the kit's cell and SRAM models, whose timing stays off
SIM_GATES = $(pinned) poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top {top} -f {files}

# A gate-level netlist compiled to a program that writes the activity of every net as SAIF, for the power runs of
# power.mk. Verilator's options, which the simulator takes; the netlist's own unnamed nets need --trace-underscore.
SIM_SAIF = $(pinned) poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY= --trace-saif --trace-underscore \
    --x-initial unique --x-assign unique -j $(THREADS)
