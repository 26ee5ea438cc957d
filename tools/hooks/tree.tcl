# skew and slew bounds of the tree builder, which OpenROAD's clock_tree_synthesis does not take

# The bank's bound keeps port registers near the mean arrival that the port budgets count from.
# The top's bound stops the builder delaying registers for setup, which raised its mean latency by
# about 55 ps at SS. Each top input needs hold delay in proportion to that latency, since the timer
# gives an input delay no reconvergence credit against its reference register.
# The 1,250 MHz grade's top is held tighter, since the long wire of the branch to the pacing registers put
# them 16 ps after the mean at FF and 13 ps before it at SS, which narrowed the query inputs' window.
set tree_bounds [dict get {
  rce_bank {-max_skew 30 -max_slew 60}
  rce_top {-max_skew 20 -max_slew 50}
  rce_bank_1250 {-max_skew 30 -max_slew 60}
  rce_top_1250 {-max_skew 10 -max_slew 50}
  rce_bank_f2048 {-max_skew 30 -max_slew 60}
  rce_top_f2048 {-max_skew 20 -max_slew 50}
  rce_bank_spare {-max_skew 30 -max_slew 60}
  rce_top_spare {-max_skew 20 -max_slew 50}
} $::env(LEVEL)$::env(GRADE)]
