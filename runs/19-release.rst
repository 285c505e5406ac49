Run 19: release 1.3, both designs with spare cells signed off
==============================================================

Run 18 tried the spare cells, the four-state run of the routed netlist and the mutant tests on
trial layouts, and left the derivative's four-state run failing on two scan outputs. This run
mends that, rebuilds both designs from one fresh clone with ``build/`` linked to an empty folder at
eight threads, records both designs' rows and runs the release bars.

Scan chain ends
---------------

The derivative's chains 0 and 2 ended on delay-ring entries that no reset loads, so the four-state
run saw ``scan_out[0]`` and ``scan_out[2]`` unknown to edges 94 and 83 (run 18). The stitch step
now moves the internal reset register or the copy of it nearest the end of each chain's walk to
the chain's end (9616162, ``scan(end_registers)`` in ``flow/settings.tcl``). Every chain found one
in its own band; the last link is 2.7 to 82.2 µm long, against about 3 µm for the others, which
the shift mode's 5 ns clock allows. The floorplan check failed on the trial layout with the moved
end registers (six chains stepped west once), so it now exempts the last link and fails instead
on a chain whose end register is none of ``scan(end_registers)`` (d12ecfd). It passes on this
run's layouts and fails on run 18's derivative, where all eight chains end elsewhere::

   FAIL scan_chains: chain 0 ends on 'g_lane_1.u_engine_1.u_sign_delay.g_entry\[12\].value\[4\]$_DFF_P_',
   which is none of scan(end_registers); ...

Trial layouts of 9616162 (the derivative at eight threads, ``sdm`` at seven and at eight) passed
``make -k checks`` with the four-state run before the release build began; the derivative's trial
at eight threads wrote the same ``9_final.def`` as the release build (md5 80750b1d).
