# Routed DEF, GDS and netlist of each level of release 2.0 (commit 30e64c4), by path in the build folder.
# The GDS and netlist sums are those of the release hand-off's manifest. The manifest holds no DEF, so
# the DEF sums were taken from the release run's own build folder.
cadd8792d95907e8059fe226d240e1ca21d61542554e07a537d7f4622587bc42  rxpt_tile/final.def
59548b61ac972e7ae697b285c50e30a79b1dcd15664745b513420d912bddc0c5  rxpt_tile/final.gds
68da961d3543002edf7618629f197fcfc50aee4509ada54be9f5c231dbe517f8  rxpt_tile/final.v
2232543d967974d7d821e3d8f1aab0bba5e70ab97b6fc801919e6e3d6e809841  rxpt_top/final.def
a025cb825fd7746d23b39d99262cdb230c418711276a1d177b6ef6b240d6580d  rxpt_top/final.gds
8277c11964663bb81b9523e22a824c2cb26c0e35500b8a05b12bc274455e021e  rxpt_top/final.v
