OA331x1 SLVT, C1 rising with A1 and B1 (u_ilo_loop._328_)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=16.13p load=1.68f
.param slew_a1=47.93p skew_a1=-17.14p
.param slew_b1=18.29p skew_b1=-2.80p

VDD vdd 0 {vdd}
VC1 c1 0 PWL(0 0 {t0-slew/1.6} 0 {t0+slew/1.6} {vdd})

* ONE INPUT
XONE 0 vdd 0 0 vdd vdd 0 0 c1 y_one OA331x1_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VA1J a1_joint 0 PWL(0 0 {t0-slew_a1/1.6} 0 {t0+slew_a1/1.6} {vdd})
VB1J b1_joint 0 PWL(0 0 {t0-slew_b1/1.6} 0 {t0+slew_b1/1.6} {vdd})
XJOINT 0 vdd 0 0 a1_joint b1_joint 0 0 c1 y_joint OA331x1_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VA1S a1_skew 0 PWL(0 0 {t0+skew_a1-slew_a1/1.6} 0 {t0+skew_a1+slew_a1/1.6} {vdd})
VB1S b1_skew 0 PWL(0 0 {t0+skew_b1-slew_b1/1.6} 0 {t0+skew_b1+slew_b1/1.6} {vdd})
XSKEW 0 vdd 0 0 a1_skew b1_skew 0 0 c1 y_skew OA331x1_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(c1) VAL={vdd/2} RISE=1 TARG v(y_one) VAL={vdd/2} RISE=1
.meas tran joint TRIG v(c1) VAL={vdd/2} RISE=1 TARG v(y_joint) VAL={vdd/2} RISE=1
.meas tran skewed TRIG v(c1) VAL={vdd/2} RISE=1 TARG v(y_skew) VAL={vdd/2} RISE=1
.end
