==========================================
gridley-fdc interface specification
==========================================

1 Top-level ports
=================

The top level ``gridley_fdc`` has the ports below. B is the branch number, 0 to
3. Branches 0 and 1 are on carrier 0 and branches 2 and 3 on carrier 1.

==================== ===== ===== ========= =====================================================
Port                 Dir   Width Clock     Function
==================== ===== ===== ========= =====================================================
clk_c0               in    1               carrier-0 clock, 133 MHz
clk_c1               in    1               carrier-1 clock, 133 MHz; may stop while carrier 1 is stopped
clk_cfg              in    1               register clock, 25 MHz
scan_clk             in    1               scan shift clock, 50 MHz
rst_c0_n             in    1   async       carrier-0 reset, active low
rst_c1_n             in    1   async       carrier-1 reset, active low
rst_cfg_n            in    1   async       register-domain reset, active low
test_mode            in    1   static      1 in scan shift; switches roots to scan_clk, opens root gates, holds resets inactive
scan_en              in    1   scan_clk    scan enable
scan_in              in    9   scan_clk    scan chain inputs
scan_out             out   9   scan_clk    scan chain outputs
txB_data             in    24  carrier     transmit observation x[n] of branch B (I [23:12], Q [11:0])
txB_valid            in    1   carrier     x[n] valid
rxB_data             in    24  carrier     receive sample r[n] of branch B
rxB_valid            in    1   carrier     r[n] valid
outB_data            out   24  carrier     cancelled sample e[n]; 0 while outB_valid is 0
outB_valid           out   1   carrier     e[n] valid
reg_req              in    1   clk_cfg     register request
reg_we               in    1   clk_cfg     1 for a write
reg_addr             in    12  clk_cfg     word address
reg_wdata            in    32  clk_cfg     write data
reg_ack              out   1   clk_cfg     acknowledge
reg_rdata            out   32  clk_cfg     read data, valid while reg_ack is 1
==================== ===== ===== ========= =====================================================

``txB_valid`` and ``rxB_valid`` of one branch rise in the same cycle, exactly
every fourth cycle, while the branch carries traffic. The two branches of one
carrier may be at any relative phase. Inputs of a carrier that is stopped or in
reset are ignored.

2 Partition ports
=================

The partition ``fdc_branch`` has the ports below, all synchronous to ``clk``.
The ``cfg_*`` and ``ctl_*`` ports connect to the carrier's bridge and agent at
the top.

============== ===== ===== ==============================================================
Port           Dir   Width Function
============== ===== ===== ==============================================================
clk            in    1     partition clock
rst_n          in    1     asynchronous reset, active low
test_mode      in    1     1 in scan shift; local clock gates opened through scan_en
scan_en        in    1     scan enable
scan_in        in    2     scan chain inputs
scan_out       out   2     scan chain outputs
bas_data       in    64    basis word (layout in the plan, Section 2.3)
bas_valid      in    1     bas_data holds this branch's next basis word
rx_data        in    24    receive sample
rx_valid       in    1     rx_data valid
out_data       out   24    cancelled sample; 0 while out_valid is 0
out_valid      out   1     out_data valid
cfg_req        in    1     one-cycle register request
cfg_we         in    1     1 for a write
cfg_addr       in    9     [8] = 1: bank word [7:0]; [8] = 0: branch register [7:0]
cfg_wdata      in    32    write data
cfg_ack        out   1     one-cycle acknowledge
cfg_err        out   1     with cfg_ack: the access was refused
cfg_rdata      out   32    read data, valid with cfg_ack
ctl_adapt      in    2     adaptation enables: [0] sparse taps, [1] equalizer
ctl_freeze     in    1     drop every symbol from the next one on
ctl_cmd_valid  in    1     one-cycle command strobe
ctl_cmd        in    2     1 SAVE, 2 LOAD, 3 CHANGE
ctl_profile    in    4     live profile P (slot written by SAVE and CHANGE)
ctl_target     in    4     new profile Q (slot read by LOAD and CHANGE)
ctl_done       out   1     one-cycle strobe: the command has finished (for LOAD and CHANGE, at the swap)
ctl_drained    out   1     ctl_freeze is 1 and no symbol has been accepted for 20 cycles
============== ===== ===== ==============================================================

The bridge raises ``cfg_req`` for one cycle and holds the other ``cfg_*``
inputs until ``cfg_ack``. The branch answers each request with exactly one
``cfg_ack``. The branch performs a cfg access in the cycle after
``cfg_req``. Offsets without a register, 0x00 and 0x01 among them, read 0
and drop writes, and a write to SYMCOUNT is dropped, all without
``cfg_err``. The agent raises ``ctl_cmd_valid`` for one cycle and waits for
``ctl_done``. ``ctl_cmd``, ``ctl_profile`` and ``ctl_target`` are taken in
the cycle of ``ctl_cmd_valid``. The ``ctl_*`` inputs are registered at the
boundary. A command, ``ctl_adapt`` and ``ctl_freeze`` act on each symbol
whose ``rx_valid`` comes at least one cycle after them. ``rst_n`` drops a
request or command in flight, and no ``cfg_ack`` or ``ctl_done`` follows
it.

3 Register map
==============

3.1 Address map
---------------

Addresses are 12-bit word addresses.

=============== ===========================================================
Range           Contents
=============== ===========================================================
0x000-0x005     top registers (clk_cfg)
0x100-0x1FF     branch 0 registers; 0x200, 0x300, 0x400 for branches 1 to 3
0x800-0x8FF     tap bank window of branch 0; 0x900, 0xA00, 0xB00 for branches 1 to 3
other           unmapped: a read returns 0, a write is dropped, ERROR.decode is set
=============== ===========================================================

In a branch block only the offsets listed in Section 3.3 are mapped. Other
offsets are unmapped.

3.2 Top registers
-----------------

The top registers are in the ``clk_cfg`` domain and always respond.

======= ======== ====== ========================================================================
Address Name     Access Fields
======= ======== ====== ========================================================================
0x000   ID       R      0x46444301
0x001   CONFIG   R      [3:0] NTAPS, [7:4] history copies, [15:8] D_MIN (2), [24:16] N_VALID (260)
0x002   CTRL_C0  R/W    [0] stop: 1 requests a stop of carrier 0, 0 a run
0x003   CTRL_C1  R/W    [0] stop, for carrier 1
0x004   STATUS   R      [1:0] carrier-0 state, [2] carrier 0 in reset, [5:4] carrier-1 state, [6] carrier 1 in reset
0x005   ERROR    R/W1C  sticky flags, each cleared by writing 1
======= ======== ====== ========================================================================

The carrier state field reads 0 running, 1 stopping, 2 stopped, 3 starting. A
write to ``CTRL_CN`` that asks for the state the carrier already has or is
moving to has no effect. A write that asks for the other state while the state
is stopping or starting is refused and sets ``ERROR.busy_cN``. A refused
write leaves ``CTRL_CN`` unchanged. ``STATUS`` shows stopping or starting from
the acknowledge of the ``CTRL_CN`` write that starts the command. The stop and
restart complete when ``STATUS`` shows stopped or running, which is the
acknowledge. ``CTRL_CN`` reads back the state last requested.

A ``rst_cfg_n`` clears the last request. Before the register port accepts
its first access after the reset, each controller takes its carrier's
condition from the carrier. If carrier N is stopped, it stays stopped with
its saved sets, ``STATUS`` shows it stopped and ``CTRL_CN`` reads 1. A
running carrier reads 0. A stop or restart in flight at the reset goes on to
its end if the carrier had taken it, shown as stopping with ``CTRL_CN`` 1 or
as starting with ``CTRL_CN`` 0, and is dropped otherwise. Software restarts a
carrier found stopped by writing 0 to ``CTRL_CN``. A write of 1 has no effect
and sets no error.

The error flags are listed below.

===== =========== ====================================================================
Bit   Name        Set when
===== =========== ====================================================================
0     access_c0   an access to carrier 0 was refused (stopping, stopped, in reset, aborted in flight, or refused by the branch)
1     access_c1   as access_c0, for carrier 1
2     abort_c0    a stop or run command of carrier 0 was withdrawn because the carrier was reset
3     abort_c1    as abort_c0, for carrier 1
4     busy_c0     a CTRL_C0 write was refused
5     busy_c1     a CTRL_C1 write was refused
6     decode      an access to an unmapped address
===== =========== ====================================================================

3.3 Branch registers
--------------------

Each branch b has a register block at 0x100 x (b + 1). ``PROFILE`` and
``ADAPT`` live in the carrier agent and only ``rst_cN_n`` clears them. The
others live in the branch, which the carrier reset and the stop hold clear.

====== ========== ====== =================================================================
Offset Name       Access Fields
====== ========== ====== =================================================================
0x00   PROFILE    R/W    [3:0] live profile (write: profile to change to), [8] busy (R), [9] live set valid (R)
0x01   ADAPT      R/W    [0] sparse adaptation enable, [1] equalizer adaptation enable
0x02   STATUS     R/W1C  [0] refill done (R): N_VALID symbols accepted since reset, [1] cadence (sticky, W1C), [31:16] SWAP_SYM (R)
0x03   SYMCOUNT   R      [15:0] symbols accepted since reset, modulo 2^16
0x10   LIVE0      R/W    live set word 0; offsets 0x10 to 0x1F hold words 0 to 15
====== ========== ====== =================================================================

``SWAP_SYM`` is the symbol count S of the last swap (Section 5 of the plan).
The live set words have the layout of a bank set. Each live word write takes
effect in the cycle it reaches the branch; a symbol in flight may use old
values for some taps and new ones for others, so delays and bases are best
changed with the branch idle or through a profile.

3.4 Tap bank window
-------------------

Word w (0 to 255) of branch b's tap bank is at 0x800 + 0x100 x b + w. Set s
occupies words 16s to 16s + 15.

4 Access outcomes
=================

Every access ends with ``reg_ack``. The table gives the outcome of an access
to a carrier's registers or windows in each carrier condition.

======================================== ============================================================
Condition of the carrier                 Outcome
======================================== ============================================================
running                                  performed
stopping, stopped or starting            refused at once: read 0, write dropped, ERROR.access_cN
in reset                                 refused at once, as above
enters reset with the access in flight   refused when the reset is seen; the carrier's state is reset anyway
shows stopped with the access in flight  refused; the carrier half refuses it too, so it has no effect
``rst_cfg_n`` with the access in flight  not acknowledged; performed in the carrier completely or not at all
======================================== ============================================================

5 Colliding requests
====================

Where two requests can meet on one address or resource, the outcome is fixed
as below.

=============================================== ==================================================================
Requests                                        Outcome
=============================================== ==================================================================
register write and adaptation on one coefficient the write replaces the value; an update written in the same carrier cycle is lost; an update written later adds to the written value, even one formed before the write. The cycle follows from the crossing from ``clk_cfg``, so set ``ADAPT`` [0] to 0 first when the exact value matters
live set write during a change (snapshot to swap) refused: ERROR.access_cN, live set unchanged
live set write during stop or restart           refused (carrier not running)
PROFILE write during a change of that branch    refused: ERROR.access_cN, change continues
PROFILE write of the live profile, set valid    no effect, acknowledged without error
window access during SAVE, LOAD or CHANGE       waits until the sequence ends, then performed; a write to the old slot lands after the save, a read of the new slot returns the word as written, the shadow set is not affected
window access and sequence start together       the window access goes first; the sequence starts after it
stop request during a profile change            the stop waits for the swap, then saves the new profile's set
profile change and stop meet in the agent       the change, if accepted first, completes; PROFILE writes after stopping begins are refused
stop or run while the other is in progress      refused: ERROR.busy_cN
carrier reset during a stop or run command      command withdrawn: ERROR.abort_cN, state running. After a reset during the 16 writes of a SAVE or CHANGE, each word of slot P holds its old or its new value
rst_cfg_n while a carrier is stopped            the carrier stays stopped; STATUS shows stopped and CTRL_CN reads 1 after the reset
rst_cfg_n during a stop or run command          as Section 3.2: a command the carrier had taken goes on to its end, one it had not taken is dropped
both polarizations at the basis generator       each observation is taken in its own slot parity; any relative phase gives the same words and the same D_MIN
=============================================== ==================================================================

6 Timing at the ports
=====================

Port budgets count from the mean clock arrival at the port registers. The
integration notes publish the carrier insertion delay.

================= ============= =============================================
Ports             Budget        Reference
================= ============= =============================================
txB_*, rxB_*      3.4 ns input  mean arrival of clk_cN at the west registers
outB_*            3.0 ns output mean arrival of clk_cN at the east registers
reg_*             20 ns in/out  mean arrival of clk_cfg at the port registers
================= ============= =============================================
