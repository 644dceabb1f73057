AO33x2 SLVT, B1 falling with A2 on the same net (u_ilo_loop._317_)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=37.74p load=1.56f

VDD vdd 0 {vdd}
VB1 b1 0 PWL(0 {vdd} {t0-slew/1.6} {vdd} {t0+slew/1.6} 0)

* ONE INPUT
XONE 0 vdd vdd 0 vdd b1 vdd vdd y_one AO33x2_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
XJOINT 0 vdd vdd b1 vdd b1 vdd vdd y_joint AO33x2_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
* A2 and B1 share a net, so they switch at one instant on the layout too.
XSKEW 0 vdd vdd b1 vdd b1 vdd vdd y_skew AO33x2_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(b1) VAL={vdd/2} FALL=1 TARG v(y_one) VAL={vdd/2} FALL=1
.meas tran joint TRIG v(b1) VAL={vdd/2} FALL=1 TARG v(y_joint) VAL={vdd/2} FALL=1
.meas tran skewed TRIG v(b1) VAL={vdd/2} FALL=1 TARG v(y_skew) VAL={vdd/2} FALL=1
.end
