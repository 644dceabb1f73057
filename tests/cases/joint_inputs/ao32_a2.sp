AO32x1 SLVT, A2 rising with A3 on the same net (u_ilo_loop._272_, func)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=49.82p load=1.72f

VDD vdd 0 {vdd}
VA2 a2 0 PWL(0 0 {t0-slew/1.6} 0 {t0+slew/1.6} {vdd})

* ONE INPUT
XONE 0 vdd vdd a2 vdd 0 0 y_one AO32x1_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
XJOINT 0 vdd a2 a2 vdd 0 0 y_joint AO32x1_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
* A2 and A3 share a net, so they switch at one instant on the layout too.
XSKEW 0 vdd a2 a2 vdd 0 0 y_skew AO32x1_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(a2) VAL={vdd/2} RISE=1 TARG v(y_one) VAL={vdd/2} RISE=1
.meas tran joint TRIG v(a2) VAL={vdd/2} RISE=1 TARG v(y_joint) VAL={vdd/2} RISE=1
.meas tran skewed TRIG v(a2) VAL={vdd/2} RISE=1 TARG v(y_skew) VAL={vdd/2} RISE=1
.end
