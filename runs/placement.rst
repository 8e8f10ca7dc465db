First placement of both levels
==============================

Both levels were placed at commit ``856d94c`` (runs P1 and T1), with scan
flops swapped in, chains stitched by location and timing at SS from
placement parasitics with ideal clocks.

Partition
---------

The partition placed at 54.5% utilization on a core sized at 52%, with no
global-route overflow. The tightest spot was 120% in the first pin channel of
the FIFO cluster, on 2.1% of the die above 100%.

The only failing paths ran from the reset inputs to ``in_tready``
(-6.7 ps and -5.4 ps). ``in_tready`` was an AND with the reset ports, so a
path ran from the partition's input pins to its output pins through one gate
and two port buffers, against 500 ps outside on the way in and 520 ps on the
way out. The fix was in the RTL (``eb2250e``): both resets are registered at
the partition boundary and ``in_tready`` is an AND of local registers.

Top
---

Three causes were found and fixed before T1:

* The top's logic spread into the channels between the partitions, and
  setup missed by 965 ps. Soft blockages over the channels keep it in the top
  region.
* The lane ports took buffers in the channels about 40 um from their
  partitions, which overflowed 26,400 global-route edges along the west edge.
  The lane nets are now single 2 um wires to the partitions' own port
  buffers. (The sign-off electrical check later counts these 1,072 ports as
  unbuffered at the top, see *First sign-off of both levels*.)
* The status select from ``cfg_clk`` to ``clk`` missed by 150 ps, because the
  read-address net, which feeds the local select and all four partitions, got
  a buffer tree that ran into the channels. A second setup repair after
  legalization took the top to +46 ps.

The transport of ``u_part3``, the farthest partition, fits one cycle:

================================================  =======  ========  ======
path                                              arrival  required  slack
================================================  =======  ========  ======
pop, top register to ``xfer_pop``                 441      677       +236
return, ``u_part3`` over 390 um, 4:1 select, top  740      1,102     +362
register
push                                              --       --        +394
register bus                                      --       --        +188
status return                                     --       --        +245
================================================  =======  ========  ======

On the return path the partition's clock to pin took 271 ps and the wire with
six repeaters about 323 ps.

A far scan hop, from ``u_part3``'s lockup latch to the chain's last flop
beside its pin, missed by 23.5 ps in functional mode. In that mode
``scan_en`` is held low and the hop ends on a scan input, so the top's SDC
cuts it as a false path in functional mode, and the scan path check proves
that every load of a partition scan output is a scan input.
