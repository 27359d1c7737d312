# ============================================================================
# synth_registers.tcl
# Keep every RTL register as its own flip-flop
# ============================================================================

# Runs as SYNTH_CANONICALIZE_TCL on the design as read, before flattening.
# Passes that share a name with a Tcl command need the yosys prefix.

yosys proc

# Arrays held in flops are mapped here, one flop word per RTL word. Left to
# the memory passes, a shifted array such as the skid buffer of async_queue
# is widened into a single word whose bit names no longer follow the RTL.
memory_collect
memory_map
opt_clean

# opt_merge shares flops that load the same data on the same clock. The rtl
# check pairs most of them, but not winner_q[4] of u_sb.u_request_pick, which
# is shared with request_ctx[4]. A keep on every flop stops the sharing and
# also gives each SRAM wrapper its input registers back at its macro. Bits of
# one register that load the same signal are still merged by wreduce, which
# the check accepts.
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$adff} {t:$adffe} {t:$aldff} {t:$aldffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$dffsr} {t:$dffsre}
