# Booth multipliers for hierarchical synthesis
# Hierarchical synthesis runs alumacc on every module before SYNTH_ARGS take
# effect, and alumacc turns each $mul into a $macc that the booth pass skips.
# The multipliers are recoded here instead, after the same clean-up and width
# reduction that synth runs ahead of its own booth step, because the frontend
# widens both operands to the result width.
yosys proc
opt_expr
opt_clean
opt -nodffe -nosdff
wreduce
peepopt
opt_clean
booth
