OA21x2 SLVT, B rising with A1 and A2 (remap10274)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=31.56p load=2.72f
.param slew_a1=31.75p skew_a1=0.69p
.param slew_a2=13.89p skew_a2=-19.67p

VDD vdd 0 {vdd}
VB b 0 PWL(0 0 {t0-slew/1.6} 0 {t0+slew/1.6} {vdd})

* ONE INPUT
XONE vdd 0 vdd 0 b y_one OA21x2_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VA1J a1_joint 0 PWL(0 0 {t0-slew_a1/1.6} 0 {t0+slew_a1/1.6} {vdd})
VA2J a2_joint 0 PWL(0 0 {t0-slew_a2/1.6} 0 {t0+slew_a2/1.6} {vdd})
XJOINT a1_joint 0 vdd a2_joint b y_joint OA21x2_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VA1S a1_skew 0 PWL(0 0 {t0+skew_a1-slew_a1/1.6} 0 {t0+skew_a1+slew_a1/1.6} {vdd})
VA2S a2_skew 0 PWL(0 0 {t0+skew_a2-slew_a2/1.6} 0 {t0+skew_a2+slew_a2/1.6} {vdd})
XSKEW a1_skew 0 vdd a2_skew b y_skew OA21x2_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(b) VAL={vdd/2} RISE=1 TARG v(y_one) VAL={vdd/2} RISE=1
.meas tran joint TRIG v(b) VAL={vdd/2} RISE=1 TARG v(y_joint) VAL={vdd/2} RISE=1
.meas tran skewed TRIG v(b) VAL={vdd/2} RISE=1 TARG v(y_skew) VAL={vdd/2} RISE=1
.end
