AO21x1 SLVT, A1 rising with A2 (u_ilo_loop._413_)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=16.12p load=1.55f
.param slew_a2=22.00p skew_a2=-21.42p

VDD vdd 0 {vdd}
VA1 a1 0 PWL(0 0 {t0-slew/1.6} 0 {t0+slew/1.6} {vdd})

* ONE INPUT
XONE 0 vdd a1 vdd 0 y_one AO21x1_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VA2J a2_joint 0 PWL(0 0 {t0-slew_a2/1.6} 0 {t0+slew_a2/1.6} {vdd})
XJOINT 0 vdd a1 a2_joint 0 y_joint AO21x1_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VA2S a2_skew 0 PWL(0 0 {t0+skew_a2-slew_a2/1.6} 0 {t0+skew_a2+slew_a2/1.6} {vdd})
XSKEW 0 vdd a1 a2_skew 0 y_skew AO21x1_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(a1) VAL={vdd/2} RISE=1 TARG v(y_one) VAL={vdd/2} RISE=1
.meas tran joint TRIG v(a1) VAL={vdd/2} RISE=1 TARG v(y_joint) VAL={vdd/2} RISE=1
.meas tran skewed TRIG v(a1) VAL={vdd/2} RISE=1 TARG v(y_skew) VAL={vdd/2} RISE=1
.end
