=================================================
c01: flow timing against sign-off, by stage
=================================================

Run r02 lost 1.33 ns of setup between placement (-0.193 ns) and sign-off
(-1.524 ns). The flow timed every stage with the platform's wire RC,
which was fitted to other designs, and timed the routed partition on one
typical extraction for both corners. Sign-off extracts with the same
rules, then scales capacitance by 1.12 at the slow corner (maximum RC) and
by 0.88 at the fast corner (minimum RC). Ideas can only be judged early if
the early stages predict the routed result, so the flow now times at
sign-off's corners from the floorplan on.

Wire RC
-------

The platform gives Metal5 0.086 fF/um, while the extraction of r02's
routed nets gives 0.211 fF/um, and Metal5 carries 36% of the routed signal
length. Its wire resistance of 2.5 ohm/um on every layer holds only with
the vias counted in, and its via resistance is 2 ohm a cut against the
technology LEF's 20 ohm. The layer values were therefore fitted by least
squares to the extraction itself (``scripts/fit_wire_rc.py``, routed
length per layer from ``final.def`` against capacitance and resistance per
net from the typical SPEF, via resistance taken out at 20 ohm a cut).

The routed length of run r02 is shared among the layers as follows.

========= ============= ============= ============== ==============
Layer     Signal share  Clock share   C (fF/um)      R (ohm/um)
========= ============= ============= ============== ==============
Metal1    0.1%          0.1%          0.102          0.735
Metal2    14.3%         30.2%         0.155          0.458
Metal3    33.0%         50.2%         0.190          0.446
Metal4    16.3%         12.0%         0.181          0.438
Metal5    36.2%         7.7%          0.211          0.443
========= ============= ============= ============== ==============

The fit covers 68,114 signal nets (5,081 mm) with a mean error of 10.5%
per net in capacitance and 1.2% in resistance. Placement estimates have
no vias, so their wire resistance carries the routed vias (0.103 per um on
signals, 0.128 on clocks): 2.50 ohm/um and 0.191 fF/um for signals, 3.01
ohm/um and 0.181 fF/um for clocks. The top has its own values from the
extraction of run t12, whose signals run mostly on Metal4 (45%).

Every stage now sets these values for each loaded corner, with
capacitance times 1.12 at slow and 0.88 at fast, and via resistance per
cut from the technology LEF. The final stage extracts with the kit's rules
and writes ``final_typ.spef``, ``final_slow.spef`` and ``final_fast.spef``,
which differ only in the capacitance unit, as sign-off's do. Each is read
with ``read_spef -corner``. On r02's ``final.odb`` the three files equal
sign-off's own line for line below the header. The partition's timing
views are written one corner a session, each from its own corner's SPEF.

Stage by stage
--------------

Run r02's saved databases were timed again with ``scripts/retime_stage.tcl``,
once with the platform's RC and one typical extraction (as the flow had
timed them) and once with the corner RC and an extraction per corner. The
table gives the slow-corner setup slack, and its offset from sign-off's
-1.524 ns (positive where the stage was optimistic).

================= ========== ========== ========== ========== ==========
Stage             Before     Offset     After      Offset     Sign-off
================= ========== ========== ========== ========== ==========
placement         -0.193     +1.331     -0.882     +0.642     -1.524
tree              -0.347     +1.177     -1.056     +0.468     -1.524
global route      -1.004     +0.520     -1.670     -0.146     -1.524
detailed route    -1.137     +0.387     -1.524     0.000      -1.524
final             -1.137     +0.387     -1.524     0.000      -1.524
================= ========== ========== ========== ========== ==========

Total negative setup slack tells the same story. Sign-off reads
-609.6 ns, the final stage -208.7 ns before and -610.1 ns after, global
route -301.2 ns before and -1,254.7 ns after.

Hold at the fast corner is compared the same way against sign-off's
-0.042 ns. Placement is timed with ideal clocks and shows -0.132 ns in
both cases.

================= ========== ========== ==========
Stage             Before     After      Sign-off
================= ========== ========== ==========
tree              +0.002     -0.038     -0.042
global route      -0.050     -0.001     -0.042
detailed route    -0.038     -0.042     -0.042
final             -0.038     -0.042     -0.042
================= ========== ========== ==========

From detailed route on, the flow now reads sign-off's figures exactly.
Global route turns from 0.52 ns optimistic to 0.15 ns pessimistic. Its
worst path moves to ``shadow_load`` into ``shadow_word[267]``, the net
with 432 fF at sign-off, whose global route is longer than its routed
wire. Placement and the tree remain 0.64 and 0.47 ns optimistic, because
their Steiner estimates are shorter than the routed nets. On r02's final
placement the half-perimeter length is 4,749 mm, and the detailed routes
are 5,238 mm long (10% more). A placement or tree slack must still
be read with that offset in mind, and an idea is best judged at global
route, which now brackets the routed result from the safe side.
