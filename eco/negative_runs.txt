# ==============================================================================
# negative_runs.txt: bench runs of release 2.1 that must fail
# ==============================================================================
#
# variant | plusargs | message that the run's BENCH FAIL line must hold
#
# release_20 is release 2.0's RTL, copy the patched RTL itself, and every
# other variant the patched RTL with eco/faults/VARIANT.patch applied.

release_20      | +test=handshake +seed=2                            | has bit 26 (tables applied) 0, expected 1
release_20      | +test=degenerate +seed=11                          | has bit 26 (tables applied) 0, expected 1
no_host_flush   | +test=stall +seed=6                                | frame 225 header 000300e1 has bit 26 (tables applied) 0, expected 1: first header after a host reset
no_host_flush   | +test=resets +seed=9                               | frame 113 header 00010071 has bit 26 (tables applied) 0, expected 1: first header after a host reset
copy_any_ping   | +test=errors +seed=4                               | has bit 26 (tables applied) 1, expected 0: no copy since the previous header
no_copy_term    | +test=handshake +seed=2                            | frame 12 header 0008000c has bit 26 (tables applied) 0, expected 1: tables copied since the previous header
no_header_clear | +test=errors +seed=4                               | frame 31 header 0404001f has bit 26 (tables applied) 1, expected 0: no copy since the previous header
bit_27          | +test=handshake +seed=2                            | has reserved bits set
copy            | +test=resets +seed=9 +inject=tables_ready_high     | frame 112 header was not held at the host port ahead of the host reset
copy            | +test=resets +seed=9 +inject=tables_clock_running  | frame 114, written with host_clk stopped, left the block before the host reset
copy            | +test=resets +seed=9 +frames=20                    | the case has no 16 frames of W = 1
copy            | +test=handshake +seed=2 +cases=tests/cases         | by the bench's rule and 0 in east.hex
copy            | +test=accept +seed=3 +inject=gate_held_open        | cycles after core_busy fell in the idle gap after west beat
copy            | +test=accept +seed=3 +inject=resume_late           | core resumed more than 16 core cycles after core_clk_on rose
