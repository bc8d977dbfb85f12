Late change: centroid-update gate
=================================

The late change makes bits 27:24 of each lane's ``CTRL`` register the writable
field ``GATE`` (specification, section "Late change: centroid-update gate").
With ``GATE`` above zero, the pending write of a data symbol is cancelled when
the magnitude of the winner's phase error held in the pending-write register,
counted in units of 256 angle LSB, is ``GATE`` or more. The table write and the
bypass to the next decision are cancelled together, because both follow the
same write-valid bit, and the phase error sent to the loop filter is unchanged.
``GATE = 0`` keeps the base behaviour.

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
     - new input ``update_gate[3:0]``; the compare on ``pending_error`` and the
       write-valid bit ``pending_write``, which replaces ``pending_valid`` in
       the entry write, the ring-radius bypass and the angle step
   * - ``bench.patch``
     - ``mudskipper_cpr_tb``
     - ``GATE`` joins the readable bits of ``CTRL``, so that its read-back is
       compared with the value written

The compare is written without negating the error, because the write-valid bit
selects the bypass at the head of loop 1. A negative error ``e`` passes when
``e[15:12]`` is all ones and ``e[11:8] + GATE`` exceeds 16, or equals 16 with a
nonzero low byte. An error of -32768 therefore fails every bound, as the
specification requires.

Trial against the base
----------------------

``tools/eco.mk`` holds the target ``eco-trial``. It copies ``rtl/`` to
``build/eco/base/rtl/`` and to ``build/eco/rtl/``, applies ``rtl.patch`` to the
second copy, and synthesizes both with the project's synthesis script at the
lane count of the last project synthesis (``build/synth/lanes.txt``, else 6).
It then counts the instances of the patched netlist whose names the base
netlist lacks, and the difference in instance count, and fails unless both are
under 1% of the base instances. The worst slack of loop 1 (the ``pending_*``
registers of ``cpr_centroid``) and of the table write is reported for both
netlists. The results are in ``build/eco/eco-trial.txt``, and the record of
the trial is ``runs/eco-trial.rst``. See ``tools/README.rst`` for the tools
behind each step.

::

    make -f tools/eco.mk eco-trial
