OAI21x1 SLVT, A2 rising with A1 and B (remap10314)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=47.88p load=1.61f
.param slew_a1=42.58p skew_a1=-42.30p
.param slew_b=32.81p skew_b=-47.08p

VDD vdd 0 {vdd}
VA2 a2 0 PWL(0 0 {t0-slew/1.6} 0 {t0+slew/1.6} {vdd})

* ONE INPUT
XONE 0 vdd vdd 0 a2 y_one OAI21x1_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VA1J a1_joint 0 PWL(0 0 {t0-slew_a1/1.6} 0 {t0+slew_a1/1.6} {vdd})
VBJ b_joint 0 PWL(0 0 {t0-slew_b/1.6} 0 {t0+slew_b/1.6} {vdd})
XJOINT 0 vdd b_joint a1_joint a2 y_joint OAI21x1_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VA1S a1_skew 0 PWL(0 0 {t0+skew_a1-slew_a1/1.6} 0 {t0+skew_a1+slew_a1/1.6} {vdd})
VBS b_skew 0 PWL(0 0 {t0+skew_b-slew_b/1.6} 0 {t0+skew_b+slew_b/1.6} {vdd})
XSKEW 0 vdd b_skew a1_skew a2 y_skew OAI21x1_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(a2) VAL={vdd/2} RISE=1 TARG v(y_one) VAL={vdd/2} FALL=1
.meas tran joint TRIG v(a2) VAL={vdd/2} RISE=1 TARG v(y_joint) VAL={vdd/2} FALL=1
.meas tran skewed TRIG v(a2) VAL={vdd/2} RISE=1 TARG v(y_skew) VAL={vdd/2} FALL=1
.end
