Flat timing: every clock sink in insertion and spread
=====================================================

The statement of work limits clock insertion to 650 ps and skew to 120 ps
across the hierarchy, and every clock sink of both levels counts, the
slices' SRAM clock pins among them. Until commit 226256e the clock section
of ``scripts/flat_timing.tcl`` took the late arrival at each register clock
pin, set every ``fakeram`` and ``fakeregfile`` pin apart on a
``macro_clock_pins`` line, and judged insertion and spread on the registers
alone. The slice flow takes the SRAM clock pins off the clock net before the
tree is built and hangs each on a BUFx12f fed from the input net of the
nearest leaf buffer (``slice_cts_sram_clocks.rst``), so the tree builder
never balanced them and no check bounded their arrival.

Cause and change
----------------

The register query (``all_registers -clock_pins``) returns only clock pins
with a clock-to-output arc. Each accumulator register file has a read clock
(``rclk``) with such an arc and a write clock (``wclk``) without one, so the
query found 8 of a slice's 12 SRAM clock pins, 64 of 96 in all. The apart
figure of the earlier runs left out the 32 write clocks as well.

The clock section now counts every register clock pin and every SRAM clock
pin, the latter taken from the macros themselves (each input pin of a
``fake*`` cell in the clock network), and prints insertion and spread over
all of them, with each group's range on its own line. ``scripts/flat_judge.py``
asks for 96 SRAM clock pins on ``clk`` (``--macro-pins clk=96``, from the make
rule), and checks that the printed insertion and spread span both groups, so
a log of the old form fails.

Bad inputs
----------

The changed judge was first run on logs of the old collection (layouts
below), and failed as it must::

    clk: 44485 registers and 64 SRAM clock pins, insertion 634.9 ps, skew 52.5 ps
    FAIL clk reaches 64 SRAM clock pins, 96 expected

``make flat-timing-selftest`` now also gives the write clock net of one
register file (``u_owner.u_loop.g_macro[0].u_bank.u_macro_wclk``) 60 times
its wire resistance in every slice copy. That pin then clocks late while
every register keeps its arrival, and the run fails::

    register_clock_pins clk 44485 min 582.4 max 634.9
    macro_clock_pins clk 96 min 588.1 max 700.3
    FAIL insertion_max clk 700.3 ps (limit <= 650)
    FAIL clk SRAM clock pins reached at 700.3 ps > 650.0 ps

Run F1
------

Run F1 is ``make flat-timing`` at commit f9068a4, with the sign-off's
extraction of both levels, on the layouts that ``make all`` rebuilt at
commit 69281fc with four threads (DEF md5 ``5530d8e0`` for the slice and
``ffd69336`` for the top). Every figure of the earlier flat runs, the
sign-off's top setup and hold and the port register match came out as on
layouts S7 and T23 of release run R8, to the 0.1 ps that R8 recorded, so
these are the release layouts.

=====================================  ====================  ==================
SS, end of life                        Registers only (R8)   Every sink (F1)
=====================================  ====================  ==================
Register clock pins                    44,485, 582.4 to      44,485, 582.4 to
                                       634.9 ps              634.9 ps
SRAM clock pins                        not judged            96, 588.1 to
                                                             612.2 ps
Insertion, latest arrival              634.9 ps              634.9 ps
Spread                                 52.5 ps               52.5 ps
=====================================  ====================  ==================

The SRAM clock pins lie inside the registers' range, 5.7 ps after the
earliest register and 22.7 ps before the latest, so both limits hold over
every sink with the figures unchanged, and neither the slices' SRAM clock
branches nor the layouts needed a change. Each slice's sinks (4,030
registers and 12 SRAM pins) span 582.4 to 619.0 ps across the eight
copies, and the top's 12,245 registers 583.5 to 634.9 ps.

The same runs print the link margins that the integration notes give, at
SS and FF end of life: the mean ``clk`` arrival over the top's 12,245
registers (540.62 and 294.16 ps), the earliest change at a ``wgrad_*`` pin
after it (+90.65 ps at ``wgrad_tdata[170]`` and +55.67 ps at
``wgrad_tdata[33]``), and the worst setup from a ``router_rx_*`` pin
(+28.53 ps at SS, ``router_rx_tvalid`` into ``u_link.u_load.remaining[0]``).

On the same layouts ``make views`` wrote the views of both levels in 43 s
on four cores, and ``make views-check`` read the top's slow view back on all
3,040 arcs (worst differences 0.10 ps for setup, 0.01 ps for hold, 0.99 ps
for clock-to-output and 0.00 ps for clock latency). The slice's three
parasitics views differ in five values of one net, by at most 0.5%, and the
top's in 23 (typical) and 28 (fast) values, by at most 6.2%, against the
slow view.
