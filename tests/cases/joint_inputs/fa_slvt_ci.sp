FAx1 SLVT, CI rising with A and B, carry out (u_ilo_loop._418_)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=25.91p load=0.67f
.param slew_a=22.62p skew_a=-117.35p
.param slew_b=46.53p skew_b=-270.75p

VDD vdd 0 {vdd}
VCI ci 0 PWL(0 0 {t0-slew/1.6} 0 {t0+slew/1.6} {vdd})

* ONE INPUT
XONE 0 vdd vdd 0 ci y_one sn_one FAx1_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VAJ a_joint 0 PWL(0 0 {t0-slew_a/1.6} 0 {t0+slew_a/1.6} {vdd})
VBJ b_joint 0 PWL(0 0 {t0-slew_b/1.6} 0 {t0+slew_b/1.6} {vdd})
XJOINT 0 vdd a_joint b_joint ci y_joint sn_joint FAx1_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VAS a_skew 0 PWL(0 0 {t0+skew_a-slew_a/1.6} 0 {t0+skew_a+slew_a/1.6} {vdd})
VBS b_skew 0 PWL(0 0 {t0+skew_b-slew_b/1.6} 0 {t0+skew_b+slew_b/1.6} {vdd})
XSKEW 0 vdd a_skew b_skew ci y_skew sn_skew FAx1_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(ci) VAL={vdd/2} RISE=1 TARG v(y_one) VAL={vdd/2} FALL=1
.meas tran joint TRIG v(ci) VAL={vdd/2} RISE=1 TARG v(y_joint) VAL={vdd/2} FALL=1
.meas tran skewed TRIG v(ci) VAL={vdd/2} RISE=1 TARG v(y_skew) VAL={vdd/2} FALL=1
.end
