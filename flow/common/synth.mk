# ORFS synthesis settings shared by both levels

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Synthesis maps against the slow corner, so ABC sizes for the corner we close at.
export CORNER = WC

# LVT comes first, so flops, clock buffers and tie cells are LVT. SLVT is used by ABC
# only where it pays, which keeps it well under the 32% ceiling.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size. Without it
# and without the generic ABC pass inside yosys synth, ABC maps adders and comparators
# for delay from the coarse netlist.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat synthesis, so ABC can optimize across the unit boundaries. Registers and macros
# keep their hierarchical names with a dot separator.
export SYNTH_HIERARCHICAL = 0
