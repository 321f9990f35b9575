# Etamine-BGS speed grade 1066 MHz: parameters of the constraints, read ahead of
# constraints/func.sdc and constraints/shift.sdc in every tool (flow/grades/sg1066.mk,
# signoff/etamine_bgs_sg1066.toml). Times in ps.

# clk_core period: 1066.7 MHz, the locked limits' 0.9375 ns
set ::clk_core_period 937.5
