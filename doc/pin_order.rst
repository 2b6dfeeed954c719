================
Engine pin order
================

This file is generated from the engine's LEF view by ``checks/array/pin_order.py``, which
``make handoff`` runs. The engine (dcn_engine) is 393.228 x 191.700 um, and its origin is
the south-west corner.

Signal pins
===========

Each offset is the centre of the pin's side on its edge, in um from the origin. Rows are in
edge order (west, east, north, south), and along each edge from south to north or from west
to east.

=======================  =========  =====  =====  =======  =======
Pin                      Direction  Edge   Layer  x (um)   y (um)
=======================  =========  =====  =====  =======  =======
``chain_in_data[0]``     input      west   M6     0.000    91.216
``chain_in_data[1]``     input      west   M6     0.000    91.344
``chain_in_data[2]``     input      west   M6     0.000    91.472
``chain_in_data[3]``     input      west   M6     0.000    91.600
``chain_in_data[4]``     input      west   M6     0.000    91.728
``chain_in_data[5]``     input      west   M6     0.000    91.856
``chain_in_data[6]``     input      west   M6     0.000    91.984
``chain_in_data[7]``     input      west   M6     0.000    92.112
``chain_in_data[8]``     input      west   M6     0.000    92.240
``chain_in_data[9]``     input      west   M6     0.000    92.368
``chain_in_data[10]``    input      west   M6     0.000    92.496
``chain_in_data[11]``    input      west   M6     0.000    92.624
``chain_in_data[12]``    input      west   M6     0.000    92.752
``chain_in_data[13]``    input      west   M6     0.000    92.880
``chain_in_data[14]``    input      west   M6     0.000    93.008
``chain_in_data[15]``    input      west   M6     0.000    93.136
``chain_in_data[16]``    input      west   M6     0.000    93.264
``chain_in_data[17]``    input      west   M6     0.000    93.392
``chain_in_data[18]``    input      west   M6     0.000    93.520
``chain_in_data[19]``    input      west   M6     0.000    93.648
``chain_in_data[20]``    input      west   M6     0.000    93.776
``chain_in_data[21]``    input      west   M6     0.000    93.904
``chain_in_data[22]``    input      west   M6     0.000    94.032
``chain_in_data[23]``    input      west   M6     0.000    94.160
``chain_in_data[24]``    input      west   M6     0.000    94.288
``chain_in_data[25]``    input      west   M6     0.000    94.416
``chain_in_data[26]``    input      west   M6     0.000    94.544
``chain_in_data[27]``    input      west   M6     0.000    94.672
``chain_in_data[28]``    input      west   M6     0.000    94.800
``chain_in_data[29]``    input      west   M6     0.000    94.928
``chain_in_data[30]``    input      west   M6     0.000    95.056
``chain_in_data[31]``    input      west   M6     0.000    95.184
``chain_in_data[32]``    input      west   M6     0.000    95.312
``chain_in_data[33]``    input      west   M6     0.000    95.440
``chain_in_data[34]``    input      west   M6     0.000    95.568
``chain_in_data[35]``    input      west   M6     0.000    95.696
``chain_in_data[36]``    input      west   M6     0.000    95.824
``chain_in_data[37]``    input      west   M6     0.000    95.952
``chain_in_data[38]``    input      west   M6     0.000    96.080
``chain_in_data[39]``    input      west   M6     0.000    96.208
``chain_in_data[40]``    input      west   M6     0.000    96.336
``chain_in_data[41]``    input      west   M6     0.000    96.464
``chain_in_data[42]``    input      west   M6     0.000    96.592
``chain_in_data[43]``    input      west   M6     0.000    96.720
``chain_in_data[44]``    input      west   M6     0.000    96.848
``chain_in_data[45]``    input      west   M6     0.000    96.976
``chain_in_data[46]``    input      west   M6     0.000    97.104
``chain_in_data[47]``    input      west   M6     0.000    97.232
``chain_in_data[48]``    input      west   M6     0.000    97.360
``chain_in_data[49]``    input      west   M6     0.000    97.488
``chain_in_data[50]``    input      west   M6     0.000    97.616
``chain_in_data[51]``    input      west   M6     0.000    97.744
``chain_in_data[52]``    input      west   M6     0.000    97.872
``chain_in_data[53]``    input      west   M6     0.000    98.000
``chain_in_data[54]``    input      west   M6     0.000    98.128
``chain_in_data[55]``    input      west   M6     0.000    98.256
``chain_in_data[56]``    input      west   M6     0.000    98.384
``chain_in_data[57]``    input      west   M6     0.000    98.512
``chain_in_data[58]``    input      west   M6     0.000    98.640
``chain_in_data[59]``    input      west   M6     0.000    98.768
``chain_in_data[60]``    input      west   M6     0.000    98.896
``chain_in_data[61]``    input      west   M6     0.000    99.024
``chain_in_data[62]``    input      west   M6     0.000    99.152
``chain_in_data[63]``    input      west   M6     0.000    99.280
``chain_in_data[64]``    input      west   M6     0.000    99.408
``chain_in_data[65]``    input      west   M6     0.000    99.536
``chain_in_data[66]``    input      west   M6     0.000    99.664
``chain_in_data[67]``    input      west   M6     0.000    99.792
``chain_in_data[68]``    input      west   M6     0.000    99.920
``chain_in_data[69]``    input      west   M6     0.000    100.048
``chain_in_data[70]``    input      west   M6     0.000    100.176
``chain_in_data[71]``    input      west   M6     0.000    100.304
``chain_hold_out``       output     west   M6     0.000    100.432
``chain_out_data[0]``    output     east   M6     393.228  91.216
``chain_out_data[1]``    output     east   M6     393.228  91.344
``chain_out_data[2]``    output     east   M6     393.228  91.472
``chain_out_data[3]``    output     east   M6     393.228  91.600
``chain_out_data[4]``    output     east   M6     393.228  91.728
``chain_out_data[5]``    output     east   M6     393.228  91.856
``chain_out_data[6]``    output     east   M6     393.228  91.984
``chain_out_data[7]``    output     east   M6     393.228  92.112
``chain_out_data[8]``    output     east   M6     393.228  92.240
``chain_out_data[9]``    output     east   M6     393.228  92.368
``chain_out_data[10]``   output     east   M6     393.228  92.496
``chain_out_data[11]``   output     east   M6     393.228  92.624
``chain_out_data[12]``   output     east   M6     393.228  92.752
``chain_out_data[13]``   output     east   M6     393.228  92.880
``chain_out_data[14]``   output     east   M6     393.228  93.008
``chain_out_data[15]``   output     east   M6     393.228  93.136
``chain_out_data[16]``   output     east   M6     393.228  93.264
``chain_out_data[17]``   output     east   M6     393.228  93.392
``chain_out_data[18]``   output     east   M6     393.228  93.520
``chain_out_data[19]``   output     east   M6     393.228  93.648
``chain_out_data[20]``   output     east   M6     393.228  93.776
``chain_out_data[21]``   output     east   M6     393.228  93.904
``chain_out_data[22]``   output     east   M6     393.228  94.032
``chain_out_data[23]``   output     east   M6     393.228  94.160
``chain_out_data[24]``   output     east   M6     393.228  94.288
``chain_out_data[25]``   output     east   M6     393.228  94.416
``chain_out_data[26]``   output     east   M6     393.228  94.544
``chain_out_data[27]``   output     east   M6     393.228  94.672
``chain_out_data[28]``   output     east   M6     393.228  94.800
``chain_out_data[29]``   output     east   M6     393.228  94.928
``chain_out_data[30]``   output     east   M6     393.228  95.056
``chain_out_data[31]``   output     east   M6     393.228  95.184
``chain_out_data[32]``   output     east   M6     393.228  95.312
``chain_out_data[33]``   output     east   M6     393.228  95.440
``chain_out_data[34]``   output     east   M6     393.228  95.568
``chain_out_data[35]``   output     east   M6     393.228  95.696
``chain_out_data[36]``   output     east   M6     393.228  95.824
``chain_out_data[37]``   output     east   M6     393.228  95.952
``chain_out_data[38]``   output     east   M6     393.228  96.080
``chain_out_data[39]``   output     east   M6     393.228  96.208
``chain_out_data[40]``   output     east   M6     393.228  96.336
``chain_out_data[41]``   output     east   M6     393.228  96.464
``chain_out_data[42]``   output     east   M6     393.228  96.592
``chain_out_data[43]``   output     east   M6     393.228  96.720
``chain_out_data[44]``   output     east   M6     393.228  96.848
``chain_out_data[45]``   output     east   M6     393.228  96.976
``chain_out_data[46]``   output     east   M6     393.228  97.104
``chain_out_data[47]``   output     east   M6     393.228  97.232
``chain_out_data[48]``   output     east   M6     393.228  97.360
``chain_out_data[49]``   output     east   M6     393.228  97.488
``chain_out_data[50]``   output     east   M6     393.228  97.616
``chain_out_data[51]``   output     east   M6     393.228  97.744
``chain_out_data[52]``   output     east   M6     393.228  97.872
``chain_out_data[53]``   output     east   M6     393.228  98.000
``chain_out_data[54]``   output     east   M6     393.228  98.128
``chain_out_data[55]``   output     east   M6     393.228  98.256
``chain_out_data[56]``   output     east   M6     393.228  98.384
``chain_out_data[57]``   output     east   M6     393.228  98.512
``chain_out_data[58]``   output     east   M6     393.228  98.640
``chain_out_data[59]``   output     east   M6     393.228  98.768
``chain_out_data[60]``   output     east   M6     393.228  98.896
``chain_out_data[61]``   output     east   M6     393.228  99.024
``chain_out_data[62]``   output     east   M6     393.228  99.152
``chain_out_data[63]``   output     east   M6     393.228  99.280
``chain_out_data[64]``   output     east   M6     393.228  99.408
``chain_out_data[65]``   output     east   M6     393.228  99.536
``chain_out_data[66]``   output     east   M6     393.228  99.664
``chain_out_data[67]``   output     east   M6     393.228  99.792
``chain_out_data[68]``   output     east   M6     393.228  99.920
``chain_out_data[69]``   output     east   M6     393.228  100.048
``chain_out_data[70]``   output     east   M6     393.228  100.176
``chain_out_data[71]``   output     east   M6     393.228  100.304
``chain_hold_in``        input      east   M6     393.228  100.432
``psum_valid``           output     north  M7     188.304  191.700
``psum_ready``           input      north  M7     188.432  191.700
``psum_last``            output     north  M7     188.560  191.700
``psum_data[0]``         output     north  M7     188.688  191.700
``psum_data[1]``         output     north  M7     188.816  191.700
``psum_data[2]``         output     north  M7     188.944  191.700
``psum_data[3]``         output     north  M7     189.072  191.700
``psum_data[4]``         output     north  M7     189.200  191.700
``psum_data[5]``         output     north  M7     189.328  191.700
``psum_data[6]``         output     north  M7     189.456  191.700
``psum_data[7]``         output     north  M7     189.584  191.700
``psum_data[8]``         output     north  M7     189.712  191.700
``psum_data[9]``         output     north  M7     189.840  191.700
``psum_data[10]``        output     north  M7     189.968  191.700
``psum_data[11]``        output     north  M7     190.096  191.700
``psum_data[12]``        output     north  M7     190.224  191.700
``psum_data[13]``        output     north  M7     190.352  191.700
``psum_data[14]``        output     north  M7     190.480  191.700
``psum_data[15]``        output     north  M7     190.608  191.700
``psum_data[16]``        output     north  M7     190.736  191.700
``psum_data[17]``        output     north  M7     190.864  191.700
``psum_data[18]``        output     north  M7     190.992  191.700
``psum_data[19]``        output     north  M7     191.120  191.700
``psum_data[20]``        output     north  M7     191.248  191.700
``psum_data[21]``        output     north  M7     191.376  191.700
``psum_data[22]``        output     north  M7     191.504  191.700
``psum_data[23]``        output     north  M7     191.632  191.700
``psum_data[24]``        output     north  M7     191.760  191.700
``psum_data[25]``        output     north  M7     191.888  191.700
``psum_data[26]``        output     north  M7     192.016  191.700
``psum_data[27]``        output     north  M7     192.144  191.700
``psum_data[28]``        output     north  M7     192.272  191.700
``psum_data[29]``        output     north  M7     192.400  191.700
``psum_data[30]``        output     north  M7     192.528  191.700
``psum_data[31]``        output     north  M7     192.656  191.700
``psum_data[32]``        output     north  M7     192.784  191.700
``psum_data[33]``        output     north  M7     192.912  191.700
``psum_data[34]``        output     north  M7     193.040  191.700
``psum_data[35]``        output     north  M7     193.168  191.700
``psum_data[36]``        output     north  M7     193.296  191.700
``psum_data[37]``        output     north  M7     193.424  191.700
``psum_data[38]``        output     north  M7     193.552  191.700
``psum_data[39]``        output     north  M7     193.680  191.700
``psum_data[40]``        output     north  M7     193.808  191.700
``psum_data[41]``        output     north  M7     193.936  191.700
``psum_data[42]``        output     north  M7     194.064  191.700
``psum_data[43]``        output     north  M7     194.192  191.700
``psum_data[44]``        output     north  M7     194.320  191.700
``psum_data[45]``        output     north  M7     194.448  191.700
``psum_data[46]``        output     north  M7     194.576  191.700
``psum_data[47]``        output     north  M7     194.704  191.700
``psum_data[48]``        output     north  M7     194.832  191.700
``psum_data[49]``        output     north  M7     194.960  191.700
``psum_data[50]``        output     north  M7     195.088  191.700
``psum_data[51]``        output     north  M7     195.216  191.700
``psum_data[52]``        output     north  M7     195.344  191.700
``psum_data[53]``        output     north  M7     195.472  191.700
``psum_data[54]``        output     north  M7     195.600  191.700
``psum_data[55]``        output     north  M7     195.728  191.700
``psum_data[56]``        output     north  M7     195.856  191.700
``psum_data[57]``        output     north  M7     195.984  191.700
``psum_data[58]``        output     north  M7     196.112  191.700
``psum_data[59]``        output     north  M7     196.240  191.700
``psum_data[60]``        output     north  M7     196.368  191.700
``psum_data[61]``        output     north  M7     196.496  191.700
``psum_data[62]``        output     north  M7     196.624  191.700
``psum_data[63]``        output     north  M7     196.752  191.700
``psum_data[64]``        output     north  M7     196.880  191.700
``psum_data[65]``        output     north  M7     197.008  191.700
``psum_data[66]``        output     north  M7     197.136  191.700
``psum_data[67]``        output     north  M7     197.264  191.700
``psum_data[68]``        output     north  M7     197.392  191.700
``psum_data[69]``        output     north  M7     197.520  191.700
``psum_data[70]``        output     north  M7     197.648  191.700
``psum_data[71]``        output     north  M7     197.776  191.700
``psum_data[72]``        output     north  M7     197.904  191.700
``psum_data[73]``        output     north  M7     198.032  191.700
``psum_data[74]``        output     north  M7     198.160  191.700
``psum_data[75]``        output     north  M7     198.288  191.700
``psum_data[76]``        output     north  M7     198.416  191.700
``psum_data[77]``        output     north  M7     198.544  191.700
``psum_data[78]``        output     north  M7     198.672  191.700
``psum_data[79]``        output     north  M7     198.800  191.700
``psum_data[80]``        output     north  M7     198.928  191.700
``psum_data[81]``        output     north  M7     199.056  191.700
``psum_data[82]``        output     north  M7     199.184  191.700
``psum_data[83]``        output     north  M7     199.312  191.700
``psum_data[84]``        output     north  M7     199.440  191.700
``psum_data[85]``        output     north  M7     199.568  191.700
``psum_data[86]``        output     north  M7     199.696  191.700
``psum_data[87]``        output     north  M7     199.824  191.700
``psum_data[88]``        output     north  M7     199.952  191.700
``psum_data[89]``        output     north  M7     200.080  191.700
``psum_data[90]``        output     north  M7     200.208  191.700
``psum_data[91]``        output     north  M7     200.336  191.700
``psum_data[92]``        output     north  M7     200.464  191.700
``psum_data[93]``        output     north  M7     200.592  191.700
``psum_data[94]``        output     north  M7     200.720  191.700
``psum_data[95]``        output     north  M7     200.848  191.700
``psum_data[96]``        output     north  M7     200.976  191.700
``psum_data[97]``        output     north  M7     201.104  191.700
``psum_data[98]``        output     north  M7     201.232  191.700
``psum_data[99]``        output     north  M7     201.360  191.700
``psum_data[100]``       output     north  M7     201.488  191.700
``psum_data[101]``       output     north  M7     201.616  191.700
``psum_data[102]``       output     north  M7     201.744  191.700
``psum_data[103]``       output     north  M7     201.872  191.700
``psum_data[104]``       output     north  M7     202.000  191.700
``psum_data[105]``       output     north  M7     202.128  191.700
``psum_data[106]``       output     north  M7     202.256  191.700
``psum_data[107]``       output     north  M7     202.384  191.700
``psum_data[108]``       output     north  M7     202.512  191.700
``psum_data[109]``       output     north  M7     202.640  191.700
``psum_data[110]``       output     north  M7     202.768  191.700
``psum_data[111]``       output     north  M7     202.896  191.700
``psum_data[112]``       output     north  M7     203.024  191.700
``psum_data[113]``       output     north  M7     203.152  191.700
``psum_data[114]``       output     north  M7     203.280  191.700
``psum_data[115]``       output     north  M7     203.408  191.700
``psum_data[116]``       output     north  M7     203.536  191.700
``psum_data[117]``       output     north  M7     203.664  191.700
``psum_data[118]``       output     north  M7     203.792  191.700
``psum_data[119]``       output     north  M7     203.920  191.700
``psum_data[120]``       output     north  M7     204.048  191.700
``psum_data[121]``       output     north  M7     204.176  191.700
``psum_data[122]``       output     north  M7     204.304  191.700
``psum_data[123]``       output     north  M7     204.432  191.700
``psum_data[124]``       output     north  M7     204.560  191.700
``psum_data[125]``       output     north  M7     204.688  191.700
``psum_data[126]``       output     north  M7     204.816  191.700
``psum_data[127]``       output     north  M7     204.944  191.700
``weight_valid``         input      north  M7     266.192  191.700
``weight_ready``         output     north  M7     266.320  191.700
``weight_bank``          input      north  M7     266.448  191.700
``weight_last``          input      north  M7     266.576  191.700
``weight_data[0]``       input      north  M7     266.704  191.700
``weight_data[1]``       input      north  M7     266.832  191.700
``weight_data[2]``       input      north  M7     266.960  191.700
``weight_data[3]``       input      north  M7     267.088  191.700
``weight_data[4]``       input      north  M7     267.216  191.700
``weight_data[5]``       input      north  M7     267.344  191.700
``weight_data[6]``       input      north  M7     267.472  191.700
``weight_data[7]``       input      north  M7     267.600  191.700
``weight_data[8]``       input      north  M7     267.728  191.700
``weight_data[9]``       input      north  M7     267.856  191.700
``weight_data[10]``      input      north  M7     267.984  191.700
``weight_data[11]``      input      north  M7     268.112  191.700
``weight_data[12]``      input      north  M7     268.240  191.700
``weight_data[13]``      input      north  M7     268.368  191.700
``weight_data[14]``      input      north  M7     268.496  191.700
``weight_data[15]``      input      north  M7     268.624  191.700
``weight_data[16]``      input      north  M7     268.752  191.700
``weight_data[17]``      input      north  M7     268.880  191.700
``weight_data[18]``      input      north  M7     269.008  191.700
``weight_data[19]``      input      north  M7     269.136  191.700
``weight_data[20]``      input      north  M7     269.264  191.700
``weight_data[21]``      input      north  M7     269.392  191.700
``weight_data[22]``      input      north  M7     269.520  191.700
``weight_data[23]``      input      north  M7     269.648  191.700
``weight_data[24]``      input      north  M7     269.776  191.700
``weight_data[25]``      input      north  M7     269.904  191.700
``weight_data[26]``      input      north  M7     270.032  191.700
``weight_data[27]``      input      north  M7     270.160  191.700
``weight_data[28]``      input      north  M7     270.288  191.700
``weight_data[29]``      input      north  M7     270.416  191.700
``weight_data[30]``      input      north  M7     270.544  191.700
``weight_data[31]``      input      north  M7     270.672  191.700
``weight_data[32]``      input      north  M7     270.800  191.700
``weight_data[33]``      input      north  M7     270.928  191.700
``weight_data[34]``      input      north  M7     271.056  191.700
``weight_data[35]``      input      north  M7     271.184  191.700
``weight_data[36]``      input      north  M7     271.312  191.700
``weight_data[37]``      input      north  M7     271.440  191.700
``weight_data[38]``      input      north  M7     271.568  191.700
``weight_data[39]``      input      north  M7     271.696  191.700
``weight_data[40]``      input      north  M7     271.824  191.700
``weight_data[41]``      input      north  M7     271.952  191.700
``weight_data[42]``      input      north  M7     272.080  191.700
``weight_data[43]``      input      north  M7     272.208  191.700
``weight_data[44]``      input      north  M7     272.336  191.700
``weight_data[45]``      input      north  M7     272.464  191.700
``weight_data[46]``      input      north  M7     272.592  191.700
``weight_data[47]``      input      north  M7     272.720  191.700
``weight_data[48]``      input      north  M7     272.848  191.700
``weight_data[49]``      input      north  M7     272.976  191.700
``weight_data[50]``      input      north  M7     273.104  191.700
``weight_data[51]``      input      north  M7     273.232  191.700
``weight_data[52]``      input      north  M7     273.360  191.700
``weight_data[53]``      input      north  M7     273.488  191.700
``weight_data[54]``      input      north  M7     273.616  191.700
``weight_data[55]``      input      north  M7     273.744  191.700
``weight_data[56]``      input      north  M7     273.872  191.700
``weight_data[57]``      input      north  M7     274.000  191.700
``weight_data[58]``      input      north  M7     274.128  191.700
``weight_data[59]``      input      north  M7     274.256  191.700
``weight_data[60]``      input      north  M7     274.384  191.700
``weight_data[61]``      input      north  M7     274.512  191.700
``weight_data[62]``      input      north  M7     274.640  191.700
``weight_data[63]``      input      north  M7     274.768  191.700
``scan_in[48]``          input      south  M7     1.744    0.000
``scan_in[49]``          input      south  M7     1.872    0.000
``offset_valid``         input      south  M7     2.000    0.000
``scan_in[50]``          input      south  M7     2.064    0.000
``offset_ready``         output     south  M7     2.128    0.000
``scan_in[51]``          input      south  M7     2.192    0.000
``offset_bank``          input      south  M7     2.256    0.000
``scan_in[52]``          input      south  M7     2.320    0.000
``offset_dy[0]``         input      south  M7     2.384    0.000
``scan_in[53]``          input      south  M7     2.448    0.000
``offset_dy[1]``         input      south  M7     2.512    0.000
``scan_in[54]``          input      south  M7     2.576    0.000
``offset_dy[2]``         input      south  M7     2.640    0.000
``scan_in[55]``          input      south  M7     2.704    0.000
``offset_dy[3]``         input      south  M7     2.768    0.000
``scan_in[56]``          input      south  M7     2.832    0.000
``offset_dy[4]``         input      south  M7     2.896    0.000
``scan_in[57]``          input      south  M7     2.960    0.000
``offset_dy[5]``         input      south  M7     3.024    0.000
``scan_in[58]``          input      south  M7     3.088    0.000
``offset_dy[6]``         input      south  M7     3.152    0.000
``scan_in[59]``          input      south  M7     3.216    0.000
``offset_dy[7]``         input      south  M7     3.280    0.000
``scan_in[60]``          input      south  M7     3.344    0.000
``offset_dy[8]``         input      south  M7     3.408    0.000
``scan_in[61]``          input      south  M7     3.472    0.000
``offset_dy[9]``         input      south  M7     3.536    0.000
``scan_in[62]``          input      south  M7     3.600    0.000
``offset_dy[10]``        input      south  M7     3.664    0.000
``scan_in[63]``          input      south  M7     3.728    0.000
``offset_dy[11]``        input      south  M7     3.792    0.000
``offset_dy[12]``        input      south  M7     3.920    0.000
``offset_dy[13]``        input      south  M7     4.048    0.000
``offset_dy[14]``        input      south  M7     4.176    0.000
``offset_dy[15]``        input      south  M7     4.304    0.000
``offset_dx[0]``         input      south  M7     4.432    0.000
``offset_dx[1]``         input      south  M7     4.560    0.000
``offset_dx[2]``         input      south  M7     4.688    0.000
``offset_dx[3]``         input      south  M7     4.816    0.000
``offset_dx[4]``         input      south  M7     4.944    0.000
``offset_dx[5]``         input      south  M7     5.072    0.000
``offset_dx[6]``         input      south  M7     5.200    0.000
``offset_dx[7]``         input      south  M7     5.328    0.000
``offset_dx[8]``         input      south  M7     5.456    0.000
``offset_dx[9]``         input      south  M7     5.584    0.000
``offset_dx[10]``        input      south  M7     5.712    0.000
``offset_dx[11]``        input      south  M7     5.840    0.000
``offset_dx[12]``        input      south  M7     5.968    0.000
``offset_dx[13]``        input      south  M7     6.096    0.000
``offset_dx[14]``        input      south  M7     6.224    0.000
``offset_dx[15]``        input      south  M7     6.352    0.000
``offset_mask[0]``       input      south  M7     6.480    0.000
``offset_mask[1]``       input      south  M7     6.608    0.000
``offset_mask[2]``       input      south  M7     6.736    0.000
``offset_mask[3]``       input      south  M7     6.864    0.000
``offset_mask[4]``       input      south  M7     6.992    0.000
``offset_mask[5]``       input      south  M7     7.120    0.000
``offset_mask[6]``       input      south  M7     7.248    0.000
``offset_mask[7]``       input      south  M7     7.376    0.000
``offset_y[0]``          input      south  M7     7.504    0.000
``offset_y[1]``          input      south  M7     7.632    0.000
``offset_y[2]``          input      south  M7     7.760    0.000
``offset_y[3]``          input      south  M7     7.888    0.000
``offset_y[4]``          input      south  M7     8.016    0.000
``offset_y[5]``          input      south  M7     8.144    0.000
``offset_y[6]``          input      south  M7     8.272    0.000
``offset_y[7]``          input      south  M7     8.400    0.000
``offset_y[8]``          input      south  M7     8.528    0.000
``offset_y[9]``          input      south  M7     8.656    0.000
``offset_y[10]``         input      south  M7     8.784    0.000
``offset_y[11]``         input      south  M7     8.912    0.000
``offset_y[12]``         input      south  M7     9.040    0.000
``offset_y[13]``         input      south  M7     9.168    0.000
``offset_x[0]``          input      south  M7     9.296    0.000
``offset_x[1]``          input      south  M7     9.424    0.000
``offset_x[2]``          input      south  M7     9.552    0.000
``offset_x[3]``          input      south  M7     9.680    0.000
``offset_x[4]``          input      south  M7     9.808    0.000
``offset_x[5]``          input      south  M7     9.936    0.000
``offset_x[6]``          input      south  M7     10.064   0.000
``offset_x[7]``          input      south  M7     10.192   0.000
``offset_x[8]``          input      south  M7     10.320   0.000
``offset_x[9]``          input      south  M7     10.448   0.000
``offset_x[10]``         input      south  M7     10.576   0.000
``offset_x[11]``         input      south  M7     10.704   0.000
``offset_x[12]``         input      south  M7     10.832   0.000
``offset_x[13]``         input      south  M7     10.960   0.000
``offset_group[0]``      input      south  M7     11.088   0.000
``offset_group[1]``      input      south  M7     11.216   0.000
``offset_group[2]``      input      south  M7     11.344   0.000
``offset_group[3]``      input      south  M7     11.472   0.000
``offset_group[4]``      input      south  M7     11.600   0.000
``offset_group[5]``      input      south  M7     11.728   0.000
``gather_req_valid``     output     south  M7     11.856   0.000
``gather_req_ready``     input      south  M7     11.984   0.000
``gather_req_y[0]``      output     south  M7     12.112   0.000
``gather_req_y[1]``      output     south  M7     12.240   0.000
``gather_req_y[2]``      output     south  M7     12.368   0.000
``gather_req_y[3]``      output     south  M7     12.496   0.000
``gather_req_y[4]``      output     south  M7     12.624   0.000
``gather_req_y[5]``      output     south  M7     12.752   0.000
``gather_req_y[6]``      output     south  M7     12.880   0.000
``gather_req_y[7]``      output     south  M7     13.008   0.000
``gather_req_y[8]``      output     south  M7     13.136   0.000
``gather_req_y[9]``      output     south  M7     13.264   0.000
``gather_req_y[10]``     output     south  M7     13.392   0.000
``gather_req_y[11]``     output     south  M7     13.520   0.000
``gather_req_y[12]``     output     south  M7     13.648   0.000
``gather_req_y[13]``     output     south  M7     13.776   0.000
``gather_req_x[0]``      output     south  M7     13.904   0.000
``gather_req_x[1]``      output     south  M7     14.032   0.000
``gather_req_x[2]``      output     south  M7     14.160   0.000
``gather_req_x[3]``      output     south  M7     14.288   0.000
``gather_req_x[4]``      output     south  M7     14.416   0.000
``gather_req_x[5]``      output     south  M7     14.544   0.000
``gather_req_x[6]``      output     south  M7     14.672   0.000
``gather_req_x[7]``      output     south  M7     14.800   0.000
``gather_req_x[8]``      output     south  M7     14.928   0.000
``gather_req_x[9]``      output     south  M7     15.056   0.000
``gather_req_x[10]``     output     south  M7     15.184   0.000
``gather_req_x[11]``     output     south  M7     15.312   0.000
``gather_req_x[12]``     output     south  M7     15.440   0.000
``gather_req_x[13]``     output     south  M7     15.568   0.000
``gather_req_group[0]``  output     south  M7     15.696   0.000
``gather_req_group[1]``  output     south  M7     15.824   0.000
``gather_req_group[2]``  output     south  M7     15.952   0.000
``gather_req_group[3]``  output     south  M7     16.080   0.000
``gather_req_group[4]``  output     south  M7     16.208   0.000
``gather_req_group[5]``  output     south  M7     16.336   0.000
``gather_rsp_valid``     input      south  M7     16.464   0.000
``gather_rsp_ready``     output     south  M7     16.592   0.000
``gather_rsp_data[0]``   input      south  M7     16.720   0.000
``gather_rsp_data[1]``   input      south  M7     16.848   0.000
``gather_rsp_data[2]``   input      south  M7     16.976   0.000
``gather_rsp_data[3]``   input      south  M7     17.104   0.000
``gather_rsp_data[4]``   input      south  M7     17.232   0.000
``gather_rsp_data[5]``   input      south  M7     17.360   0.000
``gather_rsp_data[6]``   input      south  M7     17.488   0.000
``gather_rsp_data[7]``   input      south  M7     17.616   0.000
``gather_rsp_data[8]``   input      south  M7     17.744   0.000
``gather_rsp_data[9]``   input      south  M7     17.872   0.000
``gather_rsp_data[10]``  input      south  M7     18.000   0.000
``gather_rsp_data[11]``  input      south  M7     18.128   0.000
``gather_rsp_data[12]``  input      south  M7     18.256   0.000
``gather_rsp_data[13]``  input      south  M7     18.384   0.000
``gather_rsp_data[14]``  input      south  M7     18.512   0.000
``gather_rsp_data[15]``  input      south  M7     18.640   0.000
``gather_rsp_data[16]``  input      south  M7     18.768   0.000
``gather_rsp_data[17]``  input      south  M7     18.896   0.000
``gather_rsp_data[18]``  input      south  M7     19.024   0.000
``gather_rsp_data[19]``  input      south  M7     19.152   0.000
``gather_rsp_data[20]``  input      south  M7     19.280   0.000
``gather_rsp_data[21]``  input      south  M7     19.408   0.000
``gather_rsp_data[22]``  input      south  M7     19.536   0.000
``gather_rsp_data[23]``  input      south  M7     19.664   0.000
``gather_rsp_data[24]``  input      south  M7     19.792   0.000
``gather_rsp_data[25]``  input      south  M7     19.920   0.000
``gather_rsp_data[26]``  input      south  M7     20.048   0.000
``gather_rsp_data[27]``  input      south  M7     20.176   0.000
``gather_rsp_data[28]``  input      south  M7     20.304   0.000
``gather_rsp_data[29]``  input      south  M7     20.432   0.000
``gather_rsp_data[30]``  input      south  M7     20.560   0.000
``gather_rsp_data[31]``  input      south  M7     20.688   0.000
``reg_rst_n``            input      south  M7     20.816   0.000
``axi_araddr[0]``        input      south  M7     20.944   0.000
``axi_araddr[1]``        input      south  M7     21.072   0.000
``axi_araddr[2]``        input      south  M7     21.200   0.000
``axi_araddr[3]``        input      south  M7     21.328   0.000
``axi_araddr[4]``        input      south  M7     21.456   0.000
``axi_araddr[5]``        input      south  M7     21.584   0.000
``axi_arready``          output     south  M7     21.712   0.000
``axi_arvalid``          input      south  M7     21.840   0.000
``axi_awaddr[0]``        input      south  M7     21.968   0.000
``axi_awaddr[1]``        input      south  M7     22.096   0.000
``axi_awaddr[2]``        input      south  M7     22.224   0.000
``axi_awaddr[3]``        input      south  M7     22.352   0.000
``axi_awaddr[4]``        input      south  M7     22.480   0.000
``axi_awaddr[5]``        input      south  M7     22.608   0.000
``axi_awready``          output     south  M7     22.736   0.000
``axi_awvalid``          input      south  M7     22.864   0.000
``axi_bready``           input      south  M7     22.992   0.000
``axi_bresp[0]``         output     south  M7     23.120   0.000
``axi_bresp[1]``         output     south  M7     23.248   0.000
``axi_bvalid``           output     south  M7     23.376   0.000
``axi_rdata[0]``         output     south  M7     23.504   0.000
``axi_rdata[1]``         output     south  M7     23.632   0.000
``axi_rdata[2]``         output     south  M7     23.760   0.000
``axi_rdata[3]``         output     south  M7     23.888   0.000
``axi_rdata[4]``         output     south  M7     24.016   0.000
``axi_rdata[5]``         output     south  M7     24.144   0.000
``axi_rdata[6]``         output     south  M7     24.272   0.000
``axi_rdata[7]``         output     south  M7     24.400   0.000
``axi_rdata[8]``         output     south  M7     24.528   0.000
``axi_rdata[9]``         output     south  M7     24.656   0.000
``axi_rdata[10]``        output     south  M7     24.784   0.000
``axi_rdata[11]``        output     south  M7     24.912   0.000
``axi_rdata[12]``        output     south  M7     25.040   0.000
``axi_rdata[13]``        output     south  M7     25.168   0.000
``axi_rdata[14]``        output     south  M7     25.296   0.000
``axi_rdata[15]``        output     south  M7     25.424   0.000
``axi_rdata[16]``        output     south  M7     25.552   0.000
``axi_rdata[17]``        output     south  M7     25.680   0.000
``axi_rdata[18]``        output     south  M7     25.808   0.000
``axi_rdata[19]``        output     south  M7     25.936   0.000
``axi_rdata[20]``        output     south  M7     26.064   0.000
``axi_rdata[21]``        output     south  M7     26.192   0.000
``axi_rdata[22]``        output     south  M7     26.320   0.000
``axi_rdata[23]``        output     south  M7     26.448   0.000
``axi_rdata[24]``        output     south  M7     26.576   0.000
``axi_rdata[25]``        output     south  M7     26.704   0.000
``axi_rdata[26]``        output     south  M7     26.832   0.000
``axi_rdata[27]``        output     south  M7     26.960   0.000
``axi_rdata[28]``        output     south  M7     27.088   0.000
``axi_rdata[29]``        output     south  M7     27.216   0.000
``axi_rdata[30]``        output     south  M7     27.344   0.000
``axi_rdata[31]``        output     south  M7     27.472   0.000
``axi_rready``           input      south  M7     27.600   0.000
``axi_rresp[0]``         output     south  M7     27.728   0.000
``axi_rresp[1]``         output     south  M7     27.856   0.000
``axi_rvalid``           output     south  M7     27.984   0.000
``axi_wdata[0]``         input      south  M7     28.112   0.000
``axi_wdata[1]``         input      south  M7     28.240   0.000
``axi_wdata[2]``         input      south  M7     28.368   0.000
``axi_wdata[3]``         input      south  M7     28.496   0.000
``axi_wdata[4]``         input      south  M7     28.624   0.000
``axi_wdata[5]``         input      south  M7     28.752   0.000
``axi_wdata[6]``         input      south  M7     28.880   0.000
``axi_wdata[7]``         input      south  M7     29.008   0.000
``axi_wdata[8]``         input      south  M7     29.136   0.000
``axi_wdata[9]``         input      south  M7     29.264   0.000
``axi_wdata[10]``        input      south  M7     29.392   0.000
``axi_wdata[11]``        input      south  M7     29.520   0.000
``axi_wdata[12]``        input      south  M7     29.648   0.000
``axi_wdata[13]``        input      south  M7     29.776   0.000
``axi_wdata[14]``        input      south  M7     29.904   0.000
``axi_wdata[15]``        input      south  M7     30.032   0.000
``axi_wdata[16]``        input      south  M7     30.160   0.000
``axi_wdata[17]``        input      south  M7     30.288   0.000
``axi_wdata[18]``        input      south  M7     30.416   0.000
``axi_wdata[19]``        input      south  M7     30.544   0.000
``axi_wdata[20]``        input      south  M7     30.672   0.000
``axi_wdata[21]``        input      south  M7     30.800   0.000
``axi_wdata[22]``        input      south  M7     30.928   0.000
``axi_wdata[23]``        input      south  M7     31.056   0.000
``axi_wdata[24]``        input      south  M7     31.184   0.000
``axi_wdata[25]``        input      south  M7     31.312   0.000
``axi_wdata[26]``        input      south  M7     31.440   0.000
``axi_wdata[27]``        input      south  M7     31.568   0.000
``axi_wdata[28]``        input      south  M7     31.696   0.000
``axi_wdata[29]``        input      south  M7     31.824   0.000
``axi_wdata[30]``        input      south  M7     31.952   0.000
``axi_wdata[31]``        input      south  M7     32.080   0.000
``axi_wready``           output     south  M7     32.208   0.000
``axi_wstrb[0]``         input      south  M7     32.336   0.000
``axi_wstrb[1]``         input      south  M7     32.464   0.000
``axi_wstrb[2]``         input      south  M7     32.592   0.000
``axi_wstrb[3]``         input      south  M7     32.720   0.000
``axi_wvalid``           input      south  M7     32.848   0.000
``scan_out[48]``         output     south  M7     44.688   0.000
``scan_out[49]``         output     south  M7     44.816   0.000
``scan_out[50]``         output     south  M7     44.944   0.000
``scan_out[51]``         output     south  M7     45.072   0.000
``scan_out[52]``         output     south  M7     45.200   0.000
``scan_out[53]``         output     south  M7     45.328   0.000
``scan_out[54]``         output     south  M7     45.456   0.000
``scan_out[55]``         output     south  M7     45.584   0.000
``scan_out[56]``         output     south  M7     45.712   0.000
``scan_out[57]``         output     south  M7     45.840   0.000
``scan_out[58]``         output     south  M7     45.968   0.000
``scan_out[59]``         output     south  M7     46.096   0.000
``scan_out[60]``         output     south  M7     46.224   0.000
``scan_out[61]``         output     south  M7     46.352   0.000
``scan_out[62]``         output     south  M7     46.480   0.000
``scan_out[63]``         output     south  M7     46.608   0.000
``scan_in[32]``          input      south  M7     50.960   0.000
``scan_in[33]``          input      south  M7     51.088   0.000
``scan_in[34]``          input      south  M7     51.216   0.000
``scan_in[35]``          input      south  M7     51.344   0.000
``scan_in[36]``          input      south  M7     51.472   0.000
``scan_in[37]``          input      south  M7     51.600   0.000
``scan_in[38]``          input      south  M7     51.728   0.000
``scan_in[39]``          input      south  M7     51.856   0.000
``scan_in[40]``          input      south  M7     51.984   0.000
``scan_in[41]``          input      south  M7     52.112   0.000
``scan_in[42]``          input      south  M7     52.240   0.000
``scan_in[43]``          input      south  M7     52.368   0.000
``scan_in[44]``          input      south  M7     52.496   0.000
``scan_in[45]``          input      south  M7     52.624   0.000
``scan_in[46]``          input      south  M7     52.752   0.000
``scan_in[47]``          input      south  M7     52.880   0.000
``scan_out[32]``         output     south  M7     93.968   0.000
``scan_out[33]``         output     south  M7     94.096   0.000
``scan_out[34]``         output     south  M7     94.224   0.000
``scan_out[35]``         output     south  M7     94.352   0.000
``scan_out[36]``         output     south  M7     94.480   0.000
``scan_out[37]``         output     south  M7     94.608   0.000
``scan_out[38]``         output     south  M7     94.736   0.000
``scan_out[39]``         output     south  M7     94.864   0.000
``scan_out[40]``         output     south  M7     94.992   0.000
``scan_out[41]``         output     south  M7     95.120   0.000
``scan_out[42]``         output     south  M7     95.248   0.000
``scan_out[43]``         output     south  M7     95.376   0.000
``scan_out[44]``         output     south  M7     95.504   0.000
``scan_out[45]``         output     south  M7     95.632   0.000
``scan_out[46]``         output     south  M7     95.760   0.000
``scan_out[47]``         output     south  M7     95.888   0.000
``scan_in[16]``          input      south  M7     100.240  0.000
``scan_in[17]``          input      south  M7     100.368  0.000
``scan_in[18]``          input      south  M7     100.496  0.000
``scan_in[19]``          input      south  M7     100.624  0.000
``scan_in[20]``          input      south  M7     100.752  0.000
``scan_in[21]``          input      south  M7     100.880  0.000
``scan_in[22]``          input      south  M7     101.008  0.000
``scan_in[23]``          input      south  M7     101.136  0.000
``scan_in[24]``          input      south  M7     101.264  0.000
``scan_in[25]``          input      south  M7     101.392  0.000
``scan_in[26]``          input      south  M7     101.520  0.000
``scan_in[27]``          input      south  M7     101.648  0.000
``scan_in[28]``          input      south  M7     101.776  0.000
``scan_in[29]``          input      south  M7     101.904  0.000
``scan_in[30]``          input      south  M7     102.032  0.000
``scan_in[31]``          input      south  M7     102.160  0.000
``scan_out[16]``         output     south  M7     143.184  0.000
``scan_out[17]``         output     south  M7     143.312  0.000
``scan_out[18]``         output     south  M7     143.440  0.000
``scan_out[19]``         output     south  M7     143.568  0.000
``scan_out[20]``         output     south  M7     143.696  0.000
``scan_out[21]``         output     south  M7     143.824  0.000
``scan_out[22]``         output     south  M7     143.952  0.000
``scan_out[23]``         output     south  M7     144.080  0.000
``scan_out[24]``         output     south  M7     144.208  0.000
``scan_out[25]``         output     south  M7     144.336  0.000
``scan_out[26]``         output     south  M7     144.464  0.000
``scan_out[27]``         output     south  M7     144.592  0.000
``scan_out[28]``         output     south  M7     144.720  0.000
``scan_out[29]``         output     south  M7     144.848  0.000
``scan_out[30]``         output     south  M7     144.976  0.000
``scan_out[31]``         output     south  M7     145.104  0.000
``scan_in[0]``           input      south  M7     149.456  0.000
``scan_in[1]``           input      south  M7     149.584  0.000
``scan_in[2]``           input      south  M7     149.712  0.000
``scan_in[3]``           input      south  M7     149.840  0.000
``scan_in[4]``           input      south  M7     149.968  0.000
``scan_in[5]``           input      south  M7     150.096  0.000
``scan_in[6]``           input      south  M7     150.224  0.000
``scan_in[7]``           input      south  M7     150.352  0.000
``scan_in[8]``           input      south  M7     150.480  0.000
``scan_in[9]``           input      south  M7     150.608  0.000
``scan_in[10]``          input      south  M7     150.736  0.000
``scan_in[11]``          input      south  M7     150.864  0.000
``scan_in[12]``          input      south  M7     150.992  0.000
``scan_in[13]``          input      south  M7     151.120  0.000
``scan_in[14]``          input      south  M7     151.248  0.000
``scan_in[15]``          input      south  M7     151.376  0.000
``scan_out[0]``          output     south  M7     192.464  0.000
``scan_out[1]``          output     south  M7     192.592  0.000
``scan_out[2]``          output     south  M7     192.720  0.000
``scan_out[3]``          output     south  M7     192.848  0.000
``scan_out[4]``          output     south  M7     192.976  0.000
``scan_out[5]``          output     south  M7     193.104  0.000
``scan_out[6]``          output     south  M7     193.232  0.000
``scan_out[7]``          output     south  M7     193.360  0.000
``scan_out[8]``          output     south  M7     193.488  0.000
``scan_in[128]``         input      south  M7     193.552  0.000
``scan_out[9]``          output     south  M7     193.616  0.000
``scan_out[128]``        output     south  M7     193.680  0.000
``scan_out[10]``         output     south  M7     193.744  0.000
``scan_in[129]``         input      south  M7     193.808  0.000
``scan_out[11]``         output     south  M7     193.872  0.000
``scan_out[129]``        output     south  M7     193.936  0.000
``scan_out[12]``         output     south  M7     194.000  0.000
``scan_in[130]``         input      south  M7     194.064  0.000
``scan_out[13]``         output     south  M7     194.128  0.000
``scan_out[130]``        output     south  M7     194.192  0.000
``scan_out[14]``         output     south  M7     194.256  0.000
``scan_in[131]``         input      south  M7     194.320  0.000
``scan_out[15]``         output     south  M7     194.384  0.000
``scan_out[131]``        output     south  M7     194.448  0.000
``scan_in[132]``         input      south  M7     194.576  0.000
``scan_out[132]``        output     south  M7     194.704  0.000
``scan_in[133]``         input      south  M7     194.832  0.000
``scan_out[133]``        output     south  M7     194.960  0.000
``scan_in[134]``         input      south  M7     195.088  0.000
``scan_out[134]``        output     south  M7     195.216  0.000
``scan_in[135]``         input      south  M7     195.344  0.000
``scan_out[135]``        output     south  M7     195.472  0.000
``scan_in[136]``         input      south  M7     195.600  0.000
``scan_out[136]``        output     south  M7     195.728  0.000
``scan_in[137]``         input      south  M7     195.856  0.000
``scan_out[137]``        output     south  M7     195.984  0.000
``clk``                  input      south  M7     196.624  0.000
``rst_n``                input      south  M7     197.136  0.000
``test_mode``            input      south  M7     197.264  0.000
``scan_en``              input      south  M7     197.392  0.000
``axi_clk_phase``        output     south  M7     197.520  0.000
``scan_in[64]``          input      south  M7     198.736  0.000
``scan_in[65]``          input      south  M7     198.864  0.000
``scan_in[66]``          input      south  M7     198.992  0.000
``scan_in[67]``          input      south  M7     199.120  0.000
``scan_in[68]``          input      south  M7     199.248  0.000
``scan_in[69]``          input      south  M7     199.376  0.000
``scan_in[70]``          input      south  M7     199.504  0.000
``scan_in[71]``          input      south  M7     199.632  0.000
``scan_in[72]``          input      south  M7     199.760  0.000
``scan_in[73]``          input      south  M7     199.888  0.000
``scan_in[74]``          input      south  M7     200.016  0.000
``scan_in[75]``          input      south  M7     200.144  0.000
``scan_in[76]``          input      south  M7     200.272  0.000
``scan_in[77]``          input      south  M7     200.400  0.000
``scan_in[78]``          input      south  M7     200.528  0.000
``scan_in[79]``          input      south  M7     200.656  0.000
``scan_out[64]``         output     south  M7     241.680  0.000
``scan_out[65]``         output     south  M7     241.808  0.000
``scan_out[66]``         output     south  M7     241.936  0.000
``scan_out[67]``         output     south  M7     242.064  0.000
``scan_out[68]``         output     south  M7     242.192  0.000
``scan_out[69]``         output     south  M7     242.320  0.000
``scan_out[70]``         output     south  M7     242.448  0.000
``scan_out[71]``         output     south  M7     242.576  0.000
``scan_out[72]``         output     south  M7     242.704  0.000
``scan_out[73]``         output     south  M7     242.832  0.000
``scan_out[74]``         output     south  M7     242.960  0.000
``scan_out[75]``         output     south  M7     243.088  0.000
``scan_out[76]``         output     south  M7     243.216  0.000
``scan_out[77]``         output     south  M7     243.344  0.000
``scan_out[78]``         output     south  M7     243.472  0.000
``scan_out[79]``         output     south  M7     243.600  0.000
``scan_in[80]``          input      south  M7     247.952  0.000
``scan_in[81]``          input      south  M7     248.080  0.000
``scan_in[82]``          input      south  M7     248.208  0.000
``scan_in[83]``          input      south  M7     248.336  0.000
``scan_in[84]``          input      south  M7     248.464  0.000
``scan_in[85]``          input      south  M7     248.592  0.000
``scan_in[86]``          input      south  M7     248.720  0.000
``scan_in[87]``          input      south  M7     248.848  0.000
``scan_in[88]``          input      south  M7     248.976  0.000
``scan_in[89]``          input      south  M7     249.104  0.000
``scan_in[90]``          input      south  M7     249.232  0.000
``scan_in[91]``          input      south  M7     249.360  0.000
``scan_in[92]``          input      south  M7     249.488  0.000
``scan_in[93]``          input      south  M7     249.616  0.000
``scan_in[94]``          input      south  M7     249.744  0.000
``scan_in[95]``          input      south  M7     249.872  0.000
``scan_out[80]``         output     south  M7     290.960  0.000
``scan_out[81]``         output     south  M7     291.088  0.000
``scan_out[82]``         output     south  M7     291.216  0.000
``scan_out[83]``         output     south  M7     291.344  0.000
``scan_out[84]``         output     south  M7     291.472  0.000
``scan_out[85]``         output     south  M7     291.600  0.000
``scan_out[86]``         output     south  M7     291.728  0.000
``scan_out[87]``         output     south  M7     291.856  0.000
``scan_out[88]``         output     south  M7     291.984  0.000
``scan_out[89]``         output     south  M7     292.112  0.000
``scan_out[90]``         output     south  M7     292.240  0.000
``scan_out[91]``         output     south  M7     292.368  0.000
``scan_out[92]``         output     south  M7     292.496  0.000
``scan_out[93]``         output     south  M7     292.624  0.000
``scan_out[94]``         output     south  M7     292.752  0.000
``scan_out[95]``         output     south  M7     292.880  0.000
``scan_in[96]``          input      south  M7     297.232  0.000
``scan_in[97]``          input      south  M7     297.360  0.000
``scan_in[98]``          input      south  M7     297.488  0.000
``scan_in[99]``          input      south  M7     297.616  0.000
``scan_in[100]``         input      south  M7     297.744  0.000
``scan_in[101]``         input      south  M7     297.872  0.000
``scan_in[102]``         input      south  M7     298.000  0.000
``scan_in[103]``         input      south  M7     298.128  0.000
``scan_in[104]``         input      south  M7     298.256  0.000
``scan_in[105]``         input      south  M7     298.384  0.000
``scan_in[106]``         input      south  M7     298.512  0.000
``scan_in[107]``         input      south  M7     298.640  0.000
``scan_in[108]``         input      south  M7     298.768  0.000
``scan_in[109]``         input      south  M7     298.896  0.000
``scan_in[110]``         input      south  M7     299.024  0.000
``scan_in[111]``         input      south  M7     299.152  0.000
``scan_out[96]``         output     south  M7     340.176  0.000
``scan_out[97]``         output     south  M7     340.304  0.000
``scan_out[98]``         output     south  M7     340.432  0.000
``scan_out[99]``         output     south  M7     340.560  0.000
``scan_out[100]``        output     south  M7     340.688  0.000
``scan_out[101]``        output     south  M7     340.816  0.000
``scan_out[102]``        output     south  M7     340.944  0.000
``scan_out[103]``        output     south  M7     341.072  0.000
``scan_out[104]``        output     south  M7     341.200  0.000
``scan_out[105]``        output     south  M7     341.328  0.000
``scan_out[106]``        output     south  M7     341.456  0.000
``scan_out[107]``        output     south  M7     341.584  0.000
``scan_out[108]``        output     south  M7     341.712  0.000
``scan_out[109]``        output     south  M7     341.840  0.000
``scan_out[110]``        output     south  M7     341.968  0.000
``scan_out[111]``        output     south  M7     342.096  0.000
``scan_in[112]``         input      south  M7     346.448  0.000
``scan_in[113]``         input      south  M7     346.576  0.000
``scan_in[114]``         input      south  M7     346.704  0.000
``scan_in[115]``         input      south  M7     346.832  0.000
``scan_in[116]``         input      south  M7     346.960  0.000
``scan_in[117]``         input      south  M7     347.088  0.000
``scan_in[118]``         input      south  M7     347.216  0.000
``scan_in[119]``         input      south  M7     347.344  0.000
``scan_in[120]``         input      south  M7     347.472  0.000
``scan_in[121]``         input      south  M7     347.600  0.000
``scan_in[122]``         input      south  M7     347.728  0.000
``scan_in[123]``         input      south  M7     347.856  0.000
``scan_in[124]``         input      south  M7     347.984  0.000
``scan_in[125]``         input      south  M7     348.112  0.000
``scan_in[126]``         input      south  M7     348.240  0.000
``scan_in[127]``         input      south  M7     348.368  0.000
``scan_out[112]``        output     south  M7     389.456  0.000
``scan_out[113]``        output     south  M7     389.584  0.000
``scan_out[114]``        output     south  M7     389.712  0.000
``scan_out[115]``        output     south  M7     389.840  0.000
``scan_out[116]``        output     south  M7     389.968  0.000
``scan_out[117]``        output     south  M7     390.096  0.000
``scan_out[118]``        output     south  M7     390.224  0.000
``scan_out[119]``        output     south  M7     390.352  0.000
``scan_out[120]``        output     south  M7     390.480  0.000
``scan_out[121]``        output     south  M7     390.608  0.000
``scan_out[122]``        output     south  M7     390.736  0.000
``scan_out[123]``        output     south  M7     390.864  0.000
``scan_out[124]``        output     south  M7     390.992  0.000
``scan_out[125]``        output     south  M7     391.120  0.000
``scan_out[126]``        output     south  M7     391.248  0.000
``scan_out[127]``        output     south  M7     391.376  0.000
=======================  =========  =====  =====  =======  =======

Supply pins
===========

The supply pins have many shapes each, which are counted here by layer.

=======  ======  =====  ======
Pin      Use     Layer  Shapes
=======  ======  =====  ======
``VDD``  power   M1     696
``VDD``  power   M2     696
``VDD``  power   M8     56
``VDD``  power   M9     63
``VSS``  ground  M1     698
``VSS``  ground  M2     698
``VSS``  ground  M8     52
``VSS``  ground  M9     63
=======  ======  =====  ======
