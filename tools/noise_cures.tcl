# The layout tool cures nets that switching neighbours could throw (resets, inputs of hardened blocks,
# wires over them) with buffers and sharper edges. Sign-off reads slew, capacitance and fanout from
# Liberty and the SDC, and none of its limits asks for these cures: at release 3.0 they took 6,351
# buffers and 5,358 resizes at the top's route stage (record "The top's added cells at release 3.0").
# The database keeps the setting, so the top's later stages follow it.
set_signoff_parts -noise_cures 0
