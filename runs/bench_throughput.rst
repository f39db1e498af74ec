Workload throughput
===================

The first bench run of the whole RTL (``signoff run signoff/aau_top.toml
--only lock,design,bench``) passed nine of its ten runs, and its workload run
printed::

    FIGURE ops_per_kcycle 3200
    FIGURE hit_latency_cycles 8

against a target of at least 3,900 results per 1,000 cycles. With all four
slots of every flit aimed at one slice the figure was 800, so each slice
carried at most 0.8 operation a cycle while ingress kept up.

The cause was the slice's result credit loop. A result launched at the slice
pins at edge t is taken into the top's return buffer at t+1 and into the
egress flit at t+2, whose pop sets the credit register. The slice registers
the credit at its pin at t+3 and added it to its counter at t+4, so the next
result could leave at t+5. Four credits over a five-cycle loop give 0.8.

The slice now counts a credit in the cycle it arrives at its pin register,
which makes the loop four cycles (commit ``30caf6a``). The same workload run
on a Verilator build of that commit gives::

    FIGURE ops_per_kcycle 4000
    FIGURE hit_latency_cycles 8

The change adds one OR gate before the send decision of the result queue.
