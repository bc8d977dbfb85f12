Late change: centroid-update gate
=================================

The late change makes bits 27:24 of each lane's ``CTRL`` register the writable
field ``GATE`` (specification, section "Late change: centroid-update gate").
With ``GATE`` above zero, the pending write of a data symbol is cancelled when
the magnitude of the winner's phase error held in the pending-write register,
counted in units of 256 angle LSB, is ``GATE`` or more. ``GATE = 0`` keeps the
base behaviour, and the phase error sent to the loop filter is unchanged.

The decision unit shows the pending write to the next decision in four places,
and the gate cancels all of them together: the entry write (with the copy of a
group's closing neighbour), the ring-radius hit that selects the bypassed
threshold compare and ring update, the correction marks that subtract the
pending step from the boundaries it moves, and the step in the phase error
against the pending entry. With the gate closed that error is the one against
the entry's old angle, because the old angle is the pending symbol's angle less
its error.

The change is held as patches against the base design, which stays as it is
until the change is taken in. Both apply with ``patch -p1`` from the repository
root.

.. list-table::
   :header-rows: 1

   * - Patch
     - Module
     - Change
   * - ``rtl.patch``
     - ``cpr_regs``
     - four ``GATE`` flops a lane, cleared with the rest of ``CTRL``, read back
       in ``CTRL[27:24]`` and driven on ``ctrl_data[27:24]``
   * -
     - ``cpr_lane_ctrl``
     - new output ``update_gate[3:0]``, four flops captured with ``KP``, ``KI``
       and ``LEARN``
   * -
     - ``cpr_lane``
     - ``update_gate`` from ``cpr_lane_ctrl`` to ``cpr_centroid``
   * -
     - ``cpr_centroid``
     - new input ``update_gate[3:0]``; the compare of the decided symbol's
       error ``symbol_error`` with ``update_gate`` gives ``gate_open``, held
       inverted in three copies of ``pending_shut`` beside the pending write;
       ``pending_write = pending_valid & ~pending_shut[0]`` replaces
       ``pending_valid`` in the entry write and the ring-radius hit, and the
       other copies clear the correction marks, half of the table each, and
       with the first the angle-step select of the pending entry's phase error
   * - ``bench.patch``
     - ``mudskipper_cpr_tb``
     - ``GATE`` joins the readable bits of ``CTRL``, so that its read-back is
       compared with the value written

The compare is written without negating the error, because it ends loop 1's
decision. A negative error ``e`` passes when ``e[11:8] + GATE``, plus one for a
nonzero low byte, exceeds 16 with ``e[15:12]`` all ones. An error of -32768
therefore fails every bound, as the specification requires. The compare is
made on the decided symbol's error in the decision cycle, with the bound then
in force, and registered, so that the gate adds one AND to the outputs of the
pending-write registers instead of a compare at the head of loop 1. Three
copies of the register share out its 82 loads a lane. The gate clears the
correction marks rather than the quarter copies of the step, which already lie
on the longest loop-1 path.

Trial against the base
----------------------

``tools/eco.mk`` holds the target ``eco-trial``. It copies ``rtl/`` to
``build/eco/base/rtl/`` and to ``build/eco/rtl/``, applies ``rtl.patch`` to the
second copy, and synthesizes both with the project's synthesis script and its
constraints (``constraints/func.sdc`` and the loop-1 margin
``constraints/margin.sdc``) at the lane count of the last project synthesis
(``build/synth/lanes.txt``, else 6).
It then counts the instances of the patched netlist whose names the base
netlist lacks, and the difference in instance count, and fails unless both are
under 1% of the base instances. The worst slack of loop 1 (the ``pending_*``
registers of ``cpr_centroid``) and of the table write is reported for both
netlists. The results are in ``build/eco/eco-trial.txt``, and the record of
the trial is ``runs/eco-trial.rst``. See ``tools/README.rst`` for the tools
behind each step.

::

    make -f tools/eco.mk eco-trial
