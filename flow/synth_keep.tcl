# Synthesis settings read before the first pass

# Keep the unit boundaries
# Parameterized units carry a $paramod name by now, so both forms are selected.
foreach unit {segmenter region_store seeder scheduler fit_engine hit_queue ahb_port config_regs} {
  setattr -mod -set keep_hierarchy 1 =$unit =\$paramod\\$unit\\*
}

# Keep every state register in its RTL encoding
# FSM recoding renamed the solver's operand-select registers and added bits, so the sign-off
# rtl check found 160 registers without a partner or with a different next state (run routed_1).
setattr -set fsm_encoding "\"none\"" w:*
