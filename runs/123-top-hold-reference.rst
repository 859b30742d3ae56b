123 Top hold against sign-off's reference register
===================================================

Run 120's routed database (``5_3_route_repair``) taken again through the
ECO, final and views stages, with the parasitics read before the
constraints in the ECO and final stages. The earlier stages are run 120's
own. Sign-off was run for slack and electrical only.

Cause
-----

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read. Run 120's ECO and final
stages read them on unextracted wires and took
``u_lookup.g_queue[1].pin_word[0]``. Sign-off reads them after its
extraction, one corner a session, and took
``u_agent_in.g_column[0].data[411]`` at FF. On the extracted wires the
flow's register was clocked about 24 ps after sign-off's, so the flow read
+5.3 ps of hold where sign-off found -18.7 ps. With the same database, a
session that reads the SPEF first reads the sign-off figure exactly:

.. code-block:: text

    u_agent_in.g_far[6].data[398]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  522.7  504.0  -18.7 (VIOLATED)

The per-corner references of that session lie within 0.4 ps of each
corner's mean, so the choice made with SS and FF loaded together does not
matter once the wires are extracted.

Results
-------

==============================  ====================  ====================
Figure                          run 120               run 123
==============================  ====================  ====================
flow, after ECO: WNS, TNS (ps)  -146.3, -2,806        -120.8, -3,819
flow, after ECO: hold (ps)      +5.3                  +5.4
sign-off setup at SS (ps)       -153.6, 76 endpoints  -144.5, 85 endpoints
sign-off setup TNS at SS (ns)   -3.052                -3.741
sign-off hold FF, TT, SS (ps)   -18.7, -16.3, -1.4    +5.0, +7.6, +14.4
sign-off hold in shift, FF (ps) -0.4                  +5.0
slew, pins over at SS, TT, FF   277, 217, 185         283, 207, 178
==============================  ====================  ====================

Hold passes in every mode and corner. The ECO's slew rounds took a
different course with the new reference, and their setup figure moved with
it. The worst setup path is again a far-pair crossing, from
``u_agent_out.req_ready[6]`` into ``u_slice6/req_ready``, launched at
788.1 ps and captured at slice 6's clock pin at 477.4 ps.

Not checked
-----------

* Only the slack and electrical checks of sign-off were run. DRC, LVS, IR
  drop and the rest were not, on a database whose ECO stage routed again.
* The views' stages ran, but the project's own checks were not run.
