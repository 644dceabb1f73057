AO211x2 SLVT, A2 rising with A1 (remap22598)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=26.71p load=1.43f
.param slew_a1=22.85p skew_a1=-1.41p

VDD vdd 0 {vdd}
VA2 a2 0 PWL(0 0 {t0-slew/1.6} 0 {t0+slew/1.6} {vdd})

* ONE INPUT
XONE 0 vdd vdd a2 0 0 y_one AO211x2_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VA1J a1_joint 0 PWL(0 0 {t0-slew_a1/1.6} 0 {t0+slew_a1/1.6} {vdd})
XJOINT 0 vdd a1_joint a2 0 0 y_joint AO211x2_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VA1S a1_skew 0 PWL(0 0 {t0+skew_a1-slew_a1/1.6} 0 {t0+skew_a1+slew_a1/1.6} {vdd})
XSKEW 0 vdd a1_skew a2 0 0 y_skew AO211x2_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(a2) VAL={vdd/2} RISE=1 TARG v(y_one) VAL={vdd/2} RISE=1
.meas tran joint TRIG v(a2) VAL={vdd/2} RISE=1 TARG v(y_joint) VAL={vdd/2} RISE=1
.meas tran skewed TRIG v(a2) VAL={vdd/2} RISE=1 TARG v(y_skew) VAL={vdd/2} RISE=1
.end
