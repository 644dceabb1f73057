OA21x2 SLVT, A1 rising with B (u_ilo_loop._327_)
.include kit.sp
.temp 100
.param vdd=0.63 t0=500p
.param slew=30.38p load=1.60f
.param slew_b=18.29p skew_b=1.10p

VDD vdd 0 {vdd}
VA1 a1 0 PWL(0 0 {t0-slew/1.6} 0 {t0+slew/1.6} {vdd})

* ONE INPUT
XONE a1 0 vdd 0 vdd y_one OA21x2_ASAP7_75t_SL
CONE y_one 0 {load}

* JOINT, AT ONE INSTANT
VBJ b_joint 0 PWL(0 0 {t0-slew_b/1.6} 0 {t0+slew_b/1.6} {vdd})
XJOINT a1 0 vdd 0 b_joint y_joint OA21x2_ASAP7_75t_SL
CJOINT y_joint 0 {load}

* JOINT, AT THE LAYOUT'S ARRIVALS
VBS b_skew 0 PWL(0 0 {t0+skew_b-slew_b/1.6} 0 {t0+skew_b+slew_b/1.6} {vdd})
XSKEW a1 0 vdd 0 b_skew y_skew OA21x2_ASAP7_75t_SL
CSKEW y_skew 0 {load}

.tran 1p 900p
.meas tran one TRIG v(a1) VAL={vdd/2} RISE=1 TARG v(y_one) VAL={vdd/2} RISE=1
.meas tran joint TRIG v(a1) VAL={vdd/2} RISE=1 TARG v(y_joint) VAL={vdd/2} RISE=1
.meas tran skewed TRIG v(a1) VAL={vdd/2} RISE=1 TARG v(y_skew) VAL={vdd/2} RISE=1
.end
