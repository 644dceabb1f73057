MAJIxp5 SLVT, A falling with B and C (remap10273)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=31.69p load=0.62f
.param slew_b=34.89p skew_b=-34.70p
.param slew_c=39.40p skew_c=-21.68p

VDD vdd 0 {vdd}
VA a 0 PWL(0 {vdd} {t0-slew/1.6} {vdd} {t0+slew/1.6} 0)

* ONE INPUT
XONE 0 vdd vdd 0 a y_one MAJIxp5_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VBJ b_joint 0 PWL(0 {vdd} {t0-slew_b/1.6} {vdd} {t0+slew_b/1.6} 0)
VCJ c_joint 0 PWL(0 {vdd} {t0-slew_c/1.6} {vdd} {t0+slew_c/1.6} 0)
XJOINT 0 vdd b_joint c_joint a y_joint MAJIxp5_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VBS b_skew 0 PWL(0 {vdd} {t0+skew_b-slew_b/1.6} {vdd} {t0+skew_b+slew_b/1.6} 0)
VCS c_skew 0 PWL(0 {vdd} {t0+skew_c-slew_c/1.6} {vdd} {t0+skew_c+slew_c/1.6} 0)
XSKEW 0 vdd b_skew c_skew a y_skew MAJIxp5_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(a) VAL={vdd/2} FALL=1 TARG v(y_one) VAL={vdd/2} RISE=1
.meas tran joint TRIG v(a) VAL={vdd/2} FALL=1 TARG v(y_joint) VAL={vdd/2} RISE=1
.meas tran skewed TRIG v(a) VAL={vdd/2} FALL=1 TARG v(y_skew) VAL={vdd/2} RISE=1
.end
