Run 3: peak throughput over session header lengths
===================================================

Testbench run ``+test=peak``: 8-byte messages back to back in 60-message payloads, session headers of
0 to 15 bytes, a 1,024-cycle window per length, beats per 1,000 cycles counted at ``in_`` and from the
record rate.

Before the fix, headers 0 and 8 reached 1000.0 and every other length 911.2::

  ERROR: peak behind a 1-byte header: 1000.0 beats per kcycle at in_, 911.2 framed

With any other header a message straddles two beats. Its last segment is written at a lane_h edge,
but the lane started extraction only from its registered complete flag, two clk_core edges later, so
the slot credit came back at E+1 too late for a grant at A+8. Each 31-beat payload shifts the grants
by one cycle against lane_h, so the straddling lanes fell into that phase once per payload, losing 3
cycles each time.

The lane now takes a last segment at its write pins as a complete message at that edge, as the
specification's slot loop says. After the fix every header length reaches 1000.0, and the workload
run still gives 1000 beats and 2000 messages per 1,000 cycles.
