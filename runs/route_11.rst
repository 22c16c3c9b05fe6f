Input register ahead of the ring context, to global route (route_11)
===================================================================

At global route most of the setup TNS of the frozen RTL is the input stream.
``in_data`` reached four context registers a bit, written at the edge that
takes the beat, and ``in_valid`` with the start flag reached their enables,
so that 2,880 registers across the logic band shared the 570 ps that the
400 ps input delay leaves (route_9, eco_6).

Commit b9fea14 (branch ``h_instream``, not merged) writes the context from
the input register ``beat_data`` at the edge after the beat. A take flag for
each context block and each extra row is registered at the beat's edge, and
the window registers, which can load at the write edge, read the values
being written through a 2:1 to 5:1 select. Every port keeps its cycle
behaviour, and the 28-cycle schedule stands. Each ``in_data`` bit below 240
now reaches one register, and ``in_valid`` 127 registers, 16 of them in the
ring. The bench passes 12 of 12 runs with the same throughput and latency,
coverage is 99.7% of lines and 99.5% of branches, and the four-state check
passes (bench_5 on that branch).

route_11 is b9fea14's RTL through the stages of f8dbe7c, from synthesis to
global route (8 threads). It is compared with release_1, the frozen RTL
through the same scripts on the same day.

.. list-table::
   :header-rows: 1

   * - Slow corner unless named
     - release_1 (frozen RTL)
     - route_11 (b9fea14)
   * - Tree stage, after balancing: WNS (ps) / TNS (ns)
     - -165.4 / -33.0
     - -98.0 / -6.3
   * - Tree stage, after repair: WNS / TNS
     - -28.6 / -5.2
     - -33.9 / -0.1
   * - First global route: WNS / TNS
     - -271.1 / -298.1
     - -149.2 / -49.1
   * - After setup repair and the fresh route: WNS / TNS
     - -165.7 / -89.3
     - -110.1 / -30.3
   * - After hold repair: WNS / TNS
     - -282.9 / -119.7
     - -210.5 / -51.5
   * - Hold WNS at FF after hold repair (ps)
     - -4.4
     - -20.3
   * - Congested edges
     - 183
     - 75
   * - Cells after the tree stage's repair
     - 133,890
     - 132,120

The change takes the global route's TNS from -119.7 to -51.5 ns and its
congestion from 183 to 75 edges. In both runs the global route stage's hold
repair costs about 100 ps of setup WNS (-110.1 to -210.5 ps here), so that
hold buffers, not the input stream, now set the worst path at this stage.

The stage stopped on its 75 congested edges, as release_1 did on 183,
because the scripts of f8dbe7c stop on any overflow (694bc4f allows up to
250). No detailed route was run.

Not run on b9fea14: mutants (started after this record's run), gate-level
simulation, equivalence, detailed route and sign-off. The bench does not
exercise the extra rows' select: with it removed, all 12 runs still pass.
