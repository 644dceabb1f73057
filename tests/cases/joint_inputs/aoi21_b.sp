AOI21x1 SLVT, B falling with A1 and A2 (u_ilo_loop._318_)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=21.16p load=1.94f
.param slew_a1=33.22p skew_a1=-49.18p
.param slew_a2=27.00p skew_a2=-12.37p

VDD vdd 0 {vdd}
VB b 0 PWL(0 {vdd} {t0-slew/1.6} {vdd} {t0+slew/1.6} 0)

* ONE INPUT
XONE 0 vdd b 0 0 y_one AOI21x1_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VA1J a1_joint 0 PWL(0 {vdd} {t0-slew_a1/1.6} {vdd} {t0+slew_a1/1.6} 0)
VA2J a2_joint 0 PWL(0 {vdd} {t0-slew_a2/1.6} {vdd} {t0+slew_a2/1.6} 0)
XJOINT 0 vdd b a1_joint a2_joint y_joint AOI21x1_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VA1S a1_skew 0 PWL(0 {vdd} {t0+skew_a1-slew_a1/1.6} {vdd} {t0+skew_a1+slew_a1/1.6} 0)
VA2S a2_skew 0 PWL(0 {vdd} {t0+skew_a2-slew_a2/1.6} {vdd} {t0+skew_a2+slew_a2/1.6} 0)
XSKEW 0 vdd b a1_skew a2_skew y_skew AOI21x1_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(b) VAL={vdd/2} FALL=1 TARG v(y_one) VAL={vdd/2} RISE=1
.meas tran joint TRIG v(b) VAL={vdd/2} FALL=1 TARG v(y_joint) VAL={vdd/2} RISE=1
.meas tran skewed TRIG v(b) VAL={vdd/2} FALL=1 TARG v(y_skew) VAL={vdd/2} RISE=1
.end
