MAJIxp5 SLVT, A rising with B and C (remap10373)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=61.22p load=0.80f
.param slew_b=48.45p skew_b=-212.89p
.param slew_c=50.88p skew_c=-46.71p

VDD vdd 0 {vdd}
VA a 0 PWL(0 0 {t0-slew/1.6} 0 {t0+slew/1.6} {vdd})

* ONE INPUT
XONE 0 vdd vdd 0 a y_one MAJIxp5_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VBJ b_joint 0 PWL(0 0 {t0-slew_b/1.6} 0 {t0+slew_b/1.6} {vdd})
VCJ c_joint 0 PWL(0 0 {t0-slew_c/1.6} 0 {t0+slew_c/1.6} {vdd})
XJOINT 0 vdd b_joint c_joint a y_joint MAJIxp5_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VBS b_skew 0 PWL(0 0 {t0+skew_b-slew_b/1.6} 0 {t0+skew_b+slew_b/1.6} {vdd})
VCS c_skew 0 PWL(0 0 {t0+skew_c-slew_c/1.6} 0 {t0+skew_c+slew_c/1.6} {vdd})
XSKEW 0 vdd b_skew c_skew a y_skew MAJIxp5_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(a) VAL={vdd/2} RISE=1 TARG v(y_one) VAL={vdd/2} FALL=1
.meas tran joint TRIG v(a) VAL={vdd/2} RISE=1 TARG v(y_joint) VAL={vdd/2} FALL=1
.meas tran skewed TRIG v(a) VAL={vdd/2} RISE=1 TARG v(y_skew) VAL={vdd/2} FALL=1
.end
