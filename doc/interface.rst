mildenhall-cps interface
========================

This document gives everything that can be seen at the ports and registers of ``cps_top`` and ``cps_tile``. Field
layouts and the arithmetic are in the specification (doc/spec.rst). All handshakes transfer on a rising edge of their
clock with both valid and ready high.

Ports of cps_top
----------------

==================== ===== ===== ======= ==========================================================================
port                 dir   width clock   meaning
==================== ===== ===== ======= ==========================================================================
clk                  in    1             compute clock, 833 ps
rst_n                in    1     async   compute-domain reset, active low, asserted asynchronously
quad_valid           in    1     clk     a quad is offered
quad_ready           out   1     clk     registered; the quad is accepted when both are high
quad_x               in    12    clk     top-left pixel column
quad_y               in    12    clk     top-left pixel row
quad_rate            in    3     clk     rate code
quad_msaa            in    2     clk     MSAA code
quad_prim            in    8     clk     primitive index
quad_cover           in    256   clk     coverage of the four coarse pixels
prim_valid           in    1     clk     a primitive record is offered
prim_ready           out   1     clk     registered; the record is accepted when both are high
prim_index           in    8     clk     index to write
prim_record          in    512   clk     record
res_valid            out   1     clk     registered; a result is presented for exactly one cycle
res_data             out   448   clk     registered; all zeros when res_valid is low
pclk                 in    1             APB clock, any period of 5.0 ns or more, asynchronous to clk
presetn              in    1     async   APB-domain reset, active low, asserted asynchronously
apb_psel             in    1     pclk    APB select
apb_penable          in    1     pclk    APB enable
apb_pwrite           in    1     pclk    APB write
apb_paddr            in    12    pclk    byte address; bits 1:0 are ignored
apb_pwdata           in    32    pclk    write data
apb_prdata           out   32    pclk    read data; zero except while a read completes
apb_pready           out   1     pclk    ends the access phase
apb_pslverr          out   1     pclk    error, valid with apb_pready
scan_en              in    1             scan shift enable, low in functional use
test_mode            in    1             test mode, low in functional use
scan_in              in    9             scan chain inputs (chains 0 to 7 on clk, chain 8 on pclk)
scan_out             out   9             scan chain outputs
==================== ===== ===== ======= ==========================================================================

Quads
-----

A quad is accepted at every rising edge of ``clk`` with ``quad_valid`` and ``quad_ready`` high. ``quad_ready``
is a register output. It is low:

- while the compute domain is not ready (in reset, or after it until the bank select has been reloaded);
- in the cycle after an accepted record;
- in one cycle for each APB table command (commit or read).

An offer may be withdrawn before it is accepted.

The result of every accepted quad appears on ``res_data`` with ``res_valid`` high exactly ``L`` cycles later: if the
quad is accepted at edge ``E0``, ``res_valid`` is high after edge ``E0+L``. ``L`` is the same for every quad. Results
leave in acceptance order. The sustained throughput is one quad a cycle, less one cycle for each record written and
each APB table command. ``res_valid`` is high for one cycle per result, and the receiver cannot stall the block.

Primitive records
-----------------

A record is accepted at every rising edge of ``clk`` with ``prim_valid`` and ``prim_ready`` high. ``prim_ready`` is
a register output, low while the compute domain is not ready and in the cycle after an accepted record, so at most one
record is accepted every two cycles. Each accepted record costs one quad slot, the cycle after it. An offer may be
withdrawn before it is accepted.

Outcome when a record and quads meet on one index:

========================================================= =====================================================
case                                                      the quad reads
========================================================= =====================================================
quad accepted at an earlier edge than the record          the old record
quad accepted at the same edge as the record              the new record (write first)
quad accepted at a later edge (two or more cycles later)  the new record
two records to one index                                  the later one, for quads accepted after it
========================================================= =====================================================

Every accepted record is written, even if ``rst_n`` asserts in the next cycle. The primitive buffer keeps its
contents through either reset. A quad whose index was never written reads whatever the SRAM holds.

Results
-------

``res_data`` holds the fields in the specification's result table. ``res_valid`` and ``res_data`` are registers.
When ``res_valid`` is low, ``res_data`` is zero.

APB target
----------

The APB target follows APB3 (``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``) and
has no wait states except where the table below says so. ``apb_paddr[1:0]`` are ignored. ``apb_pslverr`` is valid
only with ``apb_pready``.

========= ============= ====== ===========================================================================
address   register      access contents
========= ============= ====== ===========================================================================
0x000     CTRL          RW     bit 0 BANK: the table bank that quads read. Other bits read as zero.
0x004     STATUS        RO     bit 0 BANK_ACTIVE: the bank that the compute domain uses now;
                               bit 1 COMPUTE_READY: the compute domain is out of reset and has its bank
0x008     TABLE_ROW     RW     bits 5:0 ROW, the row ``32*bank + 4*rate + msaa``; bits 9:8 PART, the
                               256-bit part (row bits ``256*PART+255 : 256*PART``)
0x00C     TABLE_CMD     WO     write 1: commit TABLE_DATA to (ROW, PART); write 2: read (ROW, PART) into
                               TABLE_DATA. Reads return zero.
0x010 +   TABLE_DATA0-7 RW     staging; TABLE_DATAi holds part bits ``32i+31 : 32i``
4i
========= ============= ====== ===========================================================================

- A write to CTRL completes when the compute domain has taken the new bank, after at most 7 wait states at the rated
  clocks, or 12 while the compute domain reloads its bank after ``rst_n``. While the compute domain is not ready it
  completes at once. Quads accepted after it completes read the new bank, quads
  accepted before it started read the old one, and in between the switch happens once, at one quad: every quad after
  the first that reads the new bank also reads it.
- A write to TABLE_CMD completes when the command has been done in the compute domain, after at most 8 wait states
  at the rated clocks, or 12 while the compute domain reloads its bank after ``rst_n``. Quads accepted after it
  completes see the new part, those accepted before it started see the old one, and each quad in between sees
  either, whole. A read leaves the part in TABLE_DATA. After a read command that ends with ``apb_pslverr``, or that
  ``presetn`` cuts off, TABLE_DATA holds either its staging or the part.
- Bits that the table does not name read as zero. TABLE_CMD compares the whole 32-bit word, so 0x101 is an error.
- A TABLE_CMD write with a value other than 1 or 2 completes with ``apb_pslverr`` and does nothing.
- A TABLE_CMD write while the compute domain is not ready completes with ``apb_pslverr`` and does nothing. If
  ``rst_n`` asserts while a command is in progress, the access completes either without error, and the command has
  been done, or with ``apb_pslverr``, and the part then holds either its old contents or the staged data.
- A write to STATUS, and any access to an address not in the table, completes with ``apb_pslverr``. Writes then
  change nothing and reads return zero.
- Table commands to the active bank are allowed. Software normally rewrites the other bank and then switches.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock inside the block. ``rst_n`` must
stay low for at least 8 ``clk`` cycles and ``presetn`` for at least 2 ``pclk`` cycles. No port accepts a transfer
while the logic behind it is in reset. At power-up both resets must be asserted, and ``presetn`` must be low before
``rst_n`` is released. Neither domain then acts on the other's power-up state, even while one clock is still stopped.

``rst_n`` alone (compute domain):

- ``quad_ready``, ``prim_ready`` and ``res_valid`` are low, and ``res_data`` is zero, from a few cycles after
  ``rst_n`` falls until the compute domain is ready again.
- The reset reaches the logic within 4 cycles of ``rst_n`` falling. A result due in those cycles may still appear.
  Every other quad in flight is dropped, and no result appears for it.
- Records already accepted are written. The primitive buffer and the tables keep their contents.
- After release, the compute domain reloads the bank select from CTRL before ``quad_ready`` rises. So a compute-domain
  reset never moves quads to a bank that software is rewriting. At the rated clocks ``quad_ready`` rises within 5
  ``pclk`` cycles of the later of ``rst_n``'s release and the end of the APB domain's recovery, within 6 if an APB
  access starts in those cycles, or within 8 if ``rst_n`` met a CTRL or TABLE_CMD access in progress.
- APB accesses that need the compute domain end as the APB section says. CTRL can still be written.
- If the compute domain leaves reset while the APB domain is still in reset or recovery, ``quad_ready`` stays low
  until the APB domain has recovered and sent its bank, which is then 0, because both domains were reset.
- ``pclk`` must run for the compute domain to recover, because the bank comes from CTRL. ``pclk`` may stop while no
  APB access is in progress; quads are not affected.

``presetn`` alone (APB domain):

- The reset reaches the logic within 3 ``pclk`` cycles of ``presetn`` falling. An access that completes in those
  cycles completes as if there were no reset, and the reset then acts. A write that ``presetn`` cuts off may or may
  not take effect.
- From then on ``apb_pready`` is low and ``apb_prdata`` and ``apb_pslverr`` are zero during the reset and for a short
  recovery after it (at most 16 ``pclk`` cycles), and an access started then waits.
- An access that started outside a reset and its recovery, and is still in its access phase when the reset reaches
  the logic, is not carried out after the recovery. It completes with ``apb_pslverr`` and changes nothing more. An
  access that started during an earlier reset or its recovery, and still waits for it, waits on and is carried out
  after the new recovery.
- In the recovery CTRL.BANK is reloaded from the compute domain's copy, if the compute domain is ready. Only when
  both domains have been reset does BANK start at 0.
- When one domain's reset falls while the other domain is still recovering from its own, the bank is either 0 or the
  bank from before, and CTRL.BANK, STATUS.BANK_ACTIVE and the quads agree on it.
- TABLE_ROW resets to 0. TABLE_DATA keeps its contents.
- Quads are never affected. Quads in flight carry their table row, and the compute domain keeps its bank.
- A command in progress is either done or dropped. The part then holds its old contents or the staged data.

Illegal and special inputs
--------------------------

================================================ ==============================================================
input                                            outcome
================================================ ==============================================================
rate code 7                                      processed as 4x4, ``illegal`` set
more than 64 samples a coarse pixel              samples 64 and up ignored, ``illegal`` set
coverage bits of samples beyond the count        ignored
no covered sample in a coarse pixel              evaluated at its center, ``empty`` set
mean outside an edge                             snapped to the covered sample of lowest rank, ``snapped`` set
zero, denormal or infinite 1/w, NaN planes       FP32 rules: reciprocal infinite or zero, NaN canonical
================================================ ==============================================================

Ports of cps_tile
-----------------

The tile is driven only by ``cps_top``. Its ports are given here for integration of the hardened block.

=========== ===== ===== ===============================================================================
port        dir   width meaning
=========== ===== ===== ===============================================================================
clk         in    1     compute clock
rst_n       in    1     synchronous reset, active low, from the top's reset stages
scan_en     in    1     scan shift enable
test_mode   in    1     forces the clock gate on
scan_in     in    4     scan chain inputs
scan_out    out   4     scan chain outputs
bc_wake     in    1     wake-up, one cycle before beat 0
bc_sel      in    1     high in the cycle that carries beat 0 for this tile
bc_data     in    847   the side's broadcast bus; beat 1 follows beat 0 in the next cycle
tr_valid    out   1     registered result valid
tr_data     out   448   registered result, all zeros when tr_valid is low
=========== ===== ===== ===============================================================================

The tile captures beat 0 at the edge where ``bc_sel`` is high and beat 1 at the next edge, and raises ``tr_valid``
a fixed number of cycles later. Quads for one tile are at least eight cycles apart.
