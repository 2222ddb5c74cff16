Correlation: attempts and the residual class
============================================

The hiz_unit specification (Correlation) asks that the global-route estimate of the final
netlist be within 5% of extraction on each of the 500 worst setup endpoints at SS, measured by
``flow/checks/correlation.tcl``. This record collects the attempts and what is left after them.

Attempts
--------

Each attempt changed the per-layer RC that the estimate puts on the router's guides. The
first four rows were measured on r8's final database (``doc/flow.rst``, Stage margins and
correlation, which lists them in full); the last was measured this session on release 1.0's.

==  =========================================================  ===================  ====================================
#   RC set-up                                                  Fitted on            Endpoints over 5% (mean error)
==  =========================================================  ===================  ====================================
1   the kit's values (r8's flow)                               not fitted           r8: 61 (2.54%)
2   fit over all signal nets, against routed or estimated      r8                   r8, in sample: 238 and 177
    length                                                                          (3.77%, 3.45%)
3   fit over the nets of the 500 worst paths, against          r8                   r8, in sample: 18 (2.47%);
    estimated length (``flow/rc_table.txt``, the flow's)                            r9: 0 (2.11%); release 1.0: 9
                                                                                    (1.44%); r14: 20 (2.04%)
4   the method of 3, fitted on release 1.0                     release 1.0          release 1.0, in sample: 15 (1.28%)
==  =========================================================  ===================  ====================================

Set-up 4 was fitted with ``flow/rc_lengths.tcl`` and ``flow/rc_table.py`` on release 1.0's
final database (1,065 nets, capacitance within 23.8% at the median), and measured by the check
with that table in place of the committed one, on the same database. It raised M3's
capacitance by 10% and the Steiner wire's by 28%. In sample it moved the tile_in_data inputs
under 5% and put the result register's inputs over (+5.8 to +7.5%), so it was not put in the
flow. Its figures::

   release 1.0, committed table: 9 of 500 endpoints over 5%, mean error 1.44% (signed -0.87%), worst +12.58% at tile_in_ready
   release 1.0, refitted table:  15 of 500 endpoints over 5%, mean error 1.28% (signed +0.18%), worst +10.68% at tile_in_ready

Residual class
--------------

On r14 the 20 endpoints over 5% are all read slow by the estimate: the output tile_in_ready
(+9.95%), 18 inputs of the result output's registers, whose worst path starts at the input
res_out_ready (+5.05% to +6.65%), and the tile streamer's in_count[5] from tile_in_valid
(+5.29%). On release 1.0 the class was the other way round: seven tile_in_data inputs read
5.2% to 7.4% fast. The endpoints share a form: a path of 260 to 380 ps that starts or ends at a
port and runs through a chain of hold buffers, each on a net of 1 to 6 fF. Timing the same
paths with the extraction and then with the estimate shows the error net by net (r14, SS)::

                                                   extracted        estimate
   res_out_ready (in)                                2.0 fF           2.5 fF
   hold11881/Y (BUFx2)                               1.2 fF           1.9 fF
   hold11444/Y (BUFx2)                               3.6 fF           5.4 fF
   input873/Y (BUFx2)                                0.6 fF           0.7 fF
   gen_port_reset[3].u_reset/_8_/Y (OA21x2)         19.1 fF          24.6 fF   (tile_in_ready path)

On release 1.0 the tile_in_data chain read the other way, the estimate 0.5 to 1.5 fF under
extraction on each of its eight short nets (2.3 against 2.8 fF, 6.6 against 8.1 fF). The error
of a short net is thus a fraction of a femtofarad to 2 fF either way, by how the detailed
router reached its pins, and a per-layer table, which scales every net's length alike, cannot
follow it (attempt 4 traded one sign for the other). It matters only where a short path holds
many such nets, which the hold buffers at the input ports make: the port budgets give every
input a minimum delay of 0 ps (hiz_unit integration notes, Port timing), so registers on late
leaves get chains of up to eight BUFx2.

What would close it was not tried: fewer and slower hold cells at the ports (the kit's delay
cells are barred by the don't-use list), or an estimate with a per-pin term for pin access,
which the estimator does not offer. The row stays in ``signoff/pending`` with r14's figure.
