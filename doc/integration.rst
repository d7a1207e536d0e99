Integration notes
=================

``qrd_engine`` is one of eight identical engines of the least-squares
accelerator. Each engine sits next to a NoC router, which feeds it problems
on the ingress stream and takes its results from the egress stream. These
notes are for the owner of the accelerator top.

Views
-----

``make handoff`` builds the views from the routed database:

==============  ==============================================
view            contents
==============  ==============================================
GDS             the block with the three fakeram macros as black boxes
LEF             the abstract, pins on the south edge, supply pins on M9
Liberty         timing models at SS and FF, each written alone
netlist         the signed-off Verilog netlist
SPEF            parasitics of the routed block
SDC             the functional and scan shift constraints
==============  ==============================================

Every figure that involves an SRAM rests on the macros' typical-only
Liberty views, with a 10% derate, and is an estimate.

Clock
-----

``clk_core`` is the only clock, 909 ps in functional mode and 5 ns in scan
shift. The block's tree has at most 380 ps of insertion delay and 60 ps of
skew, so the top's tree can balance the block against the router with the
insertion delay written in the Liberty views. The pin sits in the middle of
the south pin field.

Reset
-----

``rst_n`` is asynchronous, active low, and synchronized inside. Hold it low
for at least 64 cycles with the clock running.

The NoC's ends of both streams must be reset together with the engine.
AXI4-Stream lets ``tvalid`` fall before a handshake only when the link is
reset, and a reset of the engine alone cuts a result packet short without
``tlast``. The router would then join the next result to the fragment. On
the ingress side, an engine reset in mid-packet makes the engine drop every
beat until the next valid header, and raise ``sb_error`` once.

Streams and sideband
--------------------

The stream budgets assume the router next door on the same clock: 410 ps of
input and output delay on both streams, and 450 ps of output delay on
``sb_done`` and ``sb_error``, all counted from the mean clock arrival at the
block's registers. Every port is registered inside the block, next to its
pin. The ports expect a ``BUFx4_ASAP7_75t_L`` driver and present at most the
input capacitance of one register and one buffer.

The pins lie on the south edge in the NoC pin order given in the floorplan
note, section Pins.

Power
-----

The supply pins are the M9 straps of the block's grid. The static drop
limit of 3% per rail was checked with 3 mW for each SRAM macro. The drop of
the top's grid adds to the block's, so the top must keep its own share
below what remains. With no problem loaded, the clock gates of the lanes,
the reflector and the norm unit are off, and the block draws at most 15% of
its full-load standard-cell power.

Scan
----

The block has 16 scan chains from ``scan_in[c]`` to ``scan_out[c]``, which
shift at up to 200 MHz with ``scan_en`` high and ``rst_n`` held high. Every
clock gate is forced on by ``scan_en``.
