Wire estimates from the extraction rules
=======================================

Run 016 is run 015's layout flow with the layout tool's wire estimates taken from the
extraction rules from placement on (commit 5b334dc) and one slew aim of 150 ps in every stage
(commit f374dbf). It ran on the frozen synthesis. A first trial with the estimates alone
failed, and its cause led to the second change.

Causes
------

- Run 015's tree was balanced on the platform's average layer values (and an M5 wire for
  the clock), which differ from the routed extraction. Its skew check read 74.4 ps at SS with
  the builder's free-running registers 20 ps early and the payload registers in the wall's
  gap late, 47 ps of spread before the derate.
- The trial with the estimates alone stopped at the route stage with setup -31.3 ps after the
  repair on global routes. The 150 ps slew aim was set at placement and at the route stage
  only, so the setup repair after the tree sized 19,540 cells down to the libraries' limits,
  and the route stage bought the slew back with 3,068 buffers in 3,034 nets, some on the scan
  enable's tree, whose input budget at the port registers is tight. The aim now lies in the
  constraints that every stage reads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 016
   * - tree estimate, SS latency (derated)
     - 254.9 to 306.0 ps
     - 228.4 to 272.2 ps
   * - routed setup / hold, flow reading
     - +21.0 / +7.8 ps
     - +22.1 / +6.1 ps
   * - ``check-skew`` SS / TT / FF
     - 74.4 / 58.0 / 53.3 ps
     - 55.4 / 48.4 / 47.7 ps (pass)
   * - register clock slew at TT, flow reading
     - (sign-off 36.9 ps)
     - 45.9 ps, none over 60
   * - cells over the synthesis, placement / final
     - +17,523 / +26,608
     - +23,100 / +28,987

Per root gate the undereated latencies at SS now lie within 10 ps of one another (medians
255.4 ps for the context branch to 264.6 ps for the free-running clock), against 277 to 294 ps
in run 015. Utilization is 67.7% and SLVT 10.9% of instances. The route stage still adds about
4,000 buffers for nets that meet their limits too narrowly for the wires to come, but they no
longer move the registers far.

Not run: sign-off. The layout was not kept, since the RTL change of commit 4bd1688 came next
(run 017).
