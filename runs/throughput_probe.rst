Throughput probe: eviction cost and low-degree rates
=====================================================

What was run
------------

The bench binary that ``signoff run -j 3 signoff/giau_gre.toml --only
design,bench`` compiled from the RTL of 9076f0f, run by ``runs/throughput_probe``
on uniform-degree graphs of about 4,096 edges (``+workload_degree``), with the
independent-channel model (``+test=workload``) and the shared-bus model
(``+test=sharedbus``), at the sustained run's read latency of 80 to 160 cycles
and at 2 to 10 cycles (``+latency_min``, ``+latency_max``). The bench counts
the clk cycles from the job packet to its response and the cycles in which
``rvalid`` is high and ``rready`` low. Seed 1 throughout. Its output::

   workload   degree   4  latency  80-160  throughput  74.23%  1024 destinations: 22.03 job cycles and 4.67 cycles of an R beat held off by rready each
   workload   degree   8  latency  80-160  throughput  82.75%  512 destinations: 39.60 job cycles and 5.04 cycles of an R beat held off by rready each
   workload   degree  24  latency  80-160  throughput  90.82%  170 destinations: 108.06 job cycles and 5.38 cycles of an R beat held off by rready each
   workload   degree  48  latency  80-160  throughput  93.49%  85 destinations: 210.16 job cycles and 5.35 cycles of an R beat held off by rready each
   workload   degree  96  latency  80-160  throughput  94.86%  42 destinations: 416.12 job cycles and 5.48 cycles of an R beat held off by rready each
   sharedbus  degree   4  latency  80-160  throughput  67.41%  1024 destinations: 24.17 job cycles and 2.87 cycles of an R beat held off by rready each
   sharedbus  degree   8  latency  80-160  throughput  76.27%  512 destinations: 42.80 job cycles and 4.32 cycles of an R beat held off by rready each
   sharedbus  degree  24  latency  80-160  throughput  87.49%  170 destinations: 112.49 job cycles and 5.38 cycles of an R beat held off by rready each
   sharedbus  degree  48  latency  80-160  throughput  91.80%  85 destinations: 214.74 job cycles and 5.29 cycles of an R beat held off by rready each
   sharedbus  degree  96  latency  80-160  throughput  94.06%  42 destinations: 418.62 job cycles and 4.98 cycles of an R beat held off by rready each
   workload   degree   1  latency   2-10   throughput  44.36%  4096 destinations: 9.17 job cycles and 0.71 cycles of an R beat held off by rready each
   workload   degree   2  latency   2-10   throughput  61.17%  2048 destinations: 13.32 job cycles and 2.49 cycles of an R beat held off by rready each
   workload   degree   3  latency   2-10   throughput  70.76%  1365 destinations: 17.06 job cycles and 4.28 cycles of an R beat held off by rready each
   workload   degree   4  latency   2-10   throughput  74.59%  1024 destinations: 21.57 job cycles and 4.58 cycles of an R beat held off by rready each

The sustained graph itself (``+test=workload`` and ``+test=sharedbus`` as
sign-off runs them) gave 91.10% and 88.54%, with 4.81 and 4.23 cycles of an R
beat held off per destination.

What it showed
--------------

The specification had said that evictions do not lower the ceilings, because
each eviction read finds a cycle with a structure beat or with no beat. The
probe shows an R beat held off by ``rready`` for 5.0 to 5.5 cycles per
destination at every degree from 8 to 96, with the independent-channel model
too, where only the beat pipeline can hold R. Structure beats come in bursts
far apart, so most eviction reads wait the 8 cycles after which ``rready``
falls for them. At degree 24 that is 5.4 / 24 = 0.22 cycles per row, and the
ceiling is 4 / (4 + 0.19 + 0.22) = 90.7% (measured 90.82%); with the W beats
on a shared bus, 4 / (4.41 + 4 / 24) = 87.4% (measured 87.49%). The stated
ceilings of 95.4% and 91.8% were wrong by that much.

At a read latency of 2 to 10 cycles degree 1 took 9.2 cycles per destination
and degree 2 13.3, where the specification had said that the write queue's 8
accesses set the rate below a mean degree of 2.

The specification's Throughput section, the design review's row A1 and the
README now give these figures. The 90% target is unchanged and met.

Not checked
-----------

One seed per point. The probe's degree-24 graph is uniform, so its figures
are not those of the sustained graph, whose degrees vary from 0 to 96.
