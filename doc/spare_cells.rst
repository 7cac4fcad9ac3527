.. Written by scripts/spare_list.py from 14_final.def; do not edit.

.. csv-table:: Spare cells
   :header: Cluster, Instance, Master, x (um), y (um)

   c00_00, spare_c00_00_f0, SDFHx1_ASAP7_75t_L, 12.798, 12.150
   c00_00, spare_c00_00_f1, SDFHx1_ASAP7_75t_L, 12.798, 12.420
   c00_00, spare_c00_00_g00, INVx2_ASAP7_75t_L, 11.394, 12.420
   c00_00, spare_c00_00_g01, BUFx2_ASAP7_75t_L, 11.664, 12.690
   c00_00, spare_c00_00_g02, NAND2x1_ASAP7_75t_L, 11.934, 12.690
   c00_00, spare_c00_00_g03, NAND3x1_ASAP7_75t_L, 12.258, 12.690
   c00_00, spare_c00_00_g04, NOR2x1_ASAP7_75t_L, 11.286, 11.880
   c00_00, spare_c00_00_g05, NOR3x1_ASAP7_75t_L, 12.204, 11.880
   c00_00, spare_c00_00_g06, AOI21x1_ASAP7_75t_L, 11.178, 12.690
   c00_00, spare_c00_00_g07, OAI21x1_ASAP7_75t_L, 11.610, 11.880
   c00_00, spare_c00_00_g08, AO22x1_ASAP7_75t_L, 11.664, 12.420
   c00_00, spare_c00_00_g09, OA22x2_ASAP7_75t_L, 12.906, 12.690
   c00_00, spare_c00_00_g10, XOR2x1_ASAP7_75t_L, 12.150, 12.420
   c00_00, spare_c00_00_g11, XNOR2x1_ASAP7_75t_L, 12.150, 12.150
   c00_00, spare_c00_00_g12, MAJx2_ASAP7_75t_L, 11.664, 12.150
   c00_00, spare_c00_00_tie, TIELOx1_ASAP7_75t_L, 11.502, 12.150
   c00_01, spare_c00_01_f0, SDFHx1_ASAP7_75t_L, 12.744, 37.260
   c00_01, spare_c00_01_f1, SDFHx1_ASAP7_75t_L, 12.636, 37.530
   c00_01, spare_c00_01_g00, INVx2_ASAP7_75t_L, 11.934, 37.260
   c00_01, spare_c00_01_g01, BUFx2_ASAP7_75t_L, 11.448, 36.720
   c00_01, spare_c00_01_g02, NAND2x1_ASAP7_75t_L, 11.178, 37.260
   c00_01, spare_c00_01_g03, NAND3x1_ASAP7_75t_L, 12.150, 37.260
   c00_01, spare_c00_01_g04, NOR2x1_ASAP7_75t_L, 11.826, 36.720
   c00_01, spare_c00_01_g05, NOR3x1_ASAP7_75t_L, 12.150, 36.720
   c00_01, spare_c00_01_g06, AOI21x1_ASAP7_75t_L, 11.502, 37.260
   c00_01, spare_c00_01_g07, OAI21x1_ASAP7_75t_L, 11.772, 36.990
   c00_01, spare_c00_01_g08, AO22x1_ASAP7_75t_L, 10.962, 36.720
   c00_01, spare_c00_01_g09, OA22x2_ASAP7_75t_L, 12.906, 36.990
   c00_01, spare_c00_01_g10, XOR2x1_ASAP7_75t_L, 12.204, 36.990
   c00_01, spare_c00_01_g11, XNOR2x1_ASAP7_75t_L, 11.988, 37.530
   c00_01, spare_c00_01_g12, MAJx2_ASAP7_75t_L, 11.178, 36.990
   c00_01, spare_c00_01_tie, TIELOx1_ASAP7_75t_L, 11.124, 37.530
   c00_02, spare_c00_02_f0, SDFHx1_ASAP7_75t_L, 12.582, 62.100
   c00_02, spare_c00_02_f1, SDFHx1_ASAP7_75t_L, 12.744, 62.640
   c00_02, spare_c00_02_g00, INVx2_ASAP7_75t_L, 10.908, 61.830
   c00_02, spare_c00_02_g01, BUFx2_ASAP7_75t_L, 11.988, 62.100
   c00_02, spare_c00_02_g02, NAND2x1_ASAP7_75t_L, 12.258, 62.100
   c00_02, spare_c00_02_g03, NAND3x1_ASAP7_75t_L, 11.772, 61.830
   c00_02, spare_c00_02_g04, NOR2x1_ASAP7_75t_L, 11.178, 62.100
   c00_02, spare_c00_02_g05, NOR3x1_ASAP7_75t_L, 12.042, 62.370
   c00_02, spare_c00_02_g06, AOI21x1_ASAP7_75t_L, 11.016, 62.370
   c00_02, spare_c00_02_g07, OAI21x1_ASAP7_75t_L, 11.556, 62.100
   c00_02, spare_c00_02_g08, AO22x1_ASAP7_75t_L, 11.286, 61.830
   c00_02, spare_c00_02_g09, OA22x2_ASAP7_75t_L, 12.042, 62.640
   c00_02, spare_c00_02_g10, XOR2x1_ASAP7_75t_L, 12.636, 62.370
   c00_02, spare_c00_02_g11, XNOR2x1_ASAP7_75t_L, 12.420, 61.830
   c00_02, spare_c00_02_g12, MAJx2_ASAP7_75t_L, 11.448, 62.370
   c00_02, spare_c00_02_tie, TIELOx1_ASAP7_75t_L, 11.124, 61.830
   c00_03, spare_c00_03_f0, SDFHx1_ASAP7_75t_L, 12.042, 88.560
   c00_03, spare_c00_03_f1, SDFHx1_ASAP7_75t_L, 11.826, 88.290
   c00_03, spare_c00_03_g00, INVx2_ASAP7_75t_L, 10.908, 87.210
   c00_03, spare_c00_03_g01, BUFx2_ASAP7_75t_L, 11.178, 88.020
   c00_03, spare_c00_03_g02, NAND2x1_ASAP7_75t_L, 10.854, 88.020
   c00_03, spare_c00_03_g03, NAND3x1_ASAP7_75t_L, 11.826, 87.750
   c00_03, spare_c00_03_g04, NOR2x1_ASAP7_75t_L, 10.800, 87.750
   c00_03, spare_c00_03_g05, NOR3x1_ASAP7_75t_L, 11.232, 87.750
   c00_03, spare_c00_03_g06, AOI21x1_ASAP7_75t_L, 11.178, 87.210
   c00_03, spare_c00_03_g07, OAI21x1_ASAP7_75t_L, 11.394, 86.940
   c00_03, spare_c00_03_g08, AO22x1_ASAP7_75t_L, 11.826, 86.940
   c00_03, spare_c00_03_g09, OA22x2_ASAP7_75t_L, 12.312, 86.670
   c00_03, spare_c00_03_g10, XOR2x1_ASAP7_75t_L, 11.880, 88.020
   c00_03, spare_c00_03_g11, XNOR2x1_ASAP7_75t_L, 12.420, 87.750
   c00_03, spare_c00_03_g12, MAJx2_ASAP7_75t_L, 12.312, 86.940
   c00_03, spare_c00_03_tie, TIELOx1_ASAP7_75t_L, 10.746, 87.210
   c00_04, spare_c00_04_f0, SDFHx1_ASAP7_75t_L, 12.312, 111.780
   c00_04, spare_c00_04_f1, SDFHx1_ASAP7_75t_L, 12.258, 112.320
   c00_04, spare_c00_04_g00, INVx2_ASAP7_75t_L, 11.610, 112.590
   c00_04, spare_c00_04_g01, BUFx2_ASAP7_75t_L, 11.340, 112.590
   c00_04, spare_c00_04_g02, NAND2x1_ASAP7_75t_L, 11.448, 111.780
   c00_04, spare_c00_04_g03, NAND3x1_ASAP7_75t_L, 11.934, 112.590
   c00_04, spare_c00_04_g04, NOR2x1_ASAP7_75t_L, 11.016, 112.590
   c00_04, spare_c00_04_g05, NOR3x1_ASAP7_75t_L, 12.042, 112.050
   c00_04, spare_c00_04_g06, AOI21x1_ASAP7_75t_L, 10.962, 112.320
   c00_04, spare_c00_04_g07, OAI21x1_ASAP7_75t_L, 11.772, 112.320
   c00_04, spare_c00_04_g08, AO22x1_ASAP7_75t_L, 11.556, 112.050
   c00_04, spare_c00_04_g09, OA22x2_ASAP7_75t_L, 11.772, 111.780
   c00_04, spare_c00_04_g10, XOR2x1_ASAP7_75t_L, 12.852, 112.590
   c00_04, spare_c00_04_g11, XNOR2x1_ASAP7_75t_L, 12.636, 112.050
   c00_04, spare_c00_04_g12, MAJx2_ASAP7_75t_L, 10.908, 112.050
   c00_04, spare_c00_04_tie, TIELOx1_ASAP7_75t_L, 11.610, 112.320
   c00_05, spare_c00_05_f0, SDFHx1_ASAP7_75t_L, 12.474, 137.160
   c00_05, spare_c00_05_f1, SDFHx1_ASAP7_75t_L, 12.420, 137.700
   c00_05, spare_c00_05_g00, INVx2_ASAP7_75t_L, 11.502, 137.160
   c00_05, spare_c00_05_g01, BUFx2_ASAP7_75t_L, 11.124, 137.430
   c00_05, spare_c00_05_g02, NAND2x1_ASAP7_75t_L, 11.394, 137.430
   c00_05, spare_c00_05_g03, NAND3x1_ASAP7_75t_L, 12.312, 137.430
   c00_05, spare_c00_05_g04, NOR2x1_ASAP7_75t_L, 10.800, 137.430
   c00_05, spare_c00_05_g05, NOR3x1_ASAP7_75t_L, 11.718, 137.430
   c00_05, spare_c00_05_g06, AOI21x1_ASAP7_75t_L, 11.124, 137.700
   c00_05, spare_c00_05_g07, OAI21x1_ASAP7_75t_L, 10.692, 137.160
   c00_05, spare_c00_05_g08, AO22x1_ASAP7_75t_L, 11.124, 136.890
   c00_05, spare_c00_05_g09, OA22x2_ASAP7_75t_L, 11.664, 137.700
   c00_05, spare_c00_05_g10, XOR2x1_ASAP7_75t_L, 12.258, 136.890
   c00_05, spare_c00_05_g11, XNOR2x1_ASAP7_75t_L, 11.826, 137.160
   c00_05, spare_c00_05_g12, MAJx2_ASAP7_75t_L, 11.772, 136.890
   c00_05, spare_c00_05_tie, TIELOx1_ASAP7_75t_L, 11.340, 137.160
   c00_06, spare_c00_06_f0, SDFHx1_ASAP7_75t_L, 12.744, 162.000
   c00_06, spare_c00_06_f1, SDFHx1_ASAP7_75t_L, 12.798, 162.270
   c00_06, spare_c00_06_g00, INVx2_ASAP7_75t_L, 11.340, 162.540
   c00_06, spare_c00_06_g01, BUFx2_ASAP7_75t_L, 11.178, 162.000
   c00_06, spare_c00_06_g02, NAND2x1_ASAP7_75t_L, 11.340, 162.270
   c00_06, spare_c00_06_g03, NAND3x1_ASAP7_75t_L, 12.204, 162.270
   c00_06, spare_c00_06_g04, NOR2x1_ASAP7_75t_L, 11.448, 162.000
   c00_06, spare_c00_06_g05, NOR3x1_ASAP7_75t_L, 12.636, 162.540
   c00_06, spare_c00_06_g06, AOI21x1_ASAP7_75t_L, 11.718, 162.540
   c00_06, spare_c00_06_g07, OAI21x1_ASAP7_75t_L, 11.232, 161.730
   c00_06, spare_c00_06_g08, AO22x1_ASAP7_75t_L, 12.150, 162.540
   c00_06, spare_c00_06_g09, OA22x2_ASAP7_75t_L, 11.664, 162.270
   c00_06, spare_c00_06_g10, XOR2x1_ASAP7_75t_L, 12.258, 161.730
   c00_06, spare_c00_06_g11, XNOR2x1_ASAP7_75t_L, 12.096, 162.000
   c00_06, spare_c00_06_g12, MAJx2_ASAP7_75t_L, 11.772, 161.730
   c00_06, spare_c00_06_tie, TIELOx1_ASAP7_75t_L, 11.556, 162.540
   c01_00, spare_c01_00_f0, SDFHx1_ASAP7_75t_L, 41.958, 11.880
   c01_00, spare_c01_00_f1, SDFHx1_ASAP7_75t_L, 42.714, 12.420
   c01_00, spare_c01_00_g00, INVx2_ASAP7_75t_L, 42.228, 11.610
   c01_00, spare_c01_00_g01, BUFx2_ASAP7_75t_L, 41.148, 12.420
   c01_00, spare_c01_00_g02, NAND2x1_ASAP7_75t_L, 41.634, 11.880
   c01_00, spare_c01_00_g03, NAND3x1_ASAP7_75t_L, 42.174, 12.960
   c01_00, spare_c01_00_g04, NOR2x1_ASAP7_75t_L, 41.634, 11.610
   c01_00, spare_c01_00_g05, NOR3x1_ASAP7_75t_L, 41.526, 12.960
   c01_00, spare_c01_00_g06, AOI21x1_ASAP7_75t_L, 41.148, 12.690
   c01_00, spare_c01_00_g07, OAI21x1_ASAP7_75t_L, 41.148, 12.150
   c01_00, spare_c01_00_g08, AO22x1_ASAP7_75t_L, 41.796, 12.690
   c01_00, spare_c01_00_g09, OA22x2_ASAP7_75t_L, 42.174, 12.150
   c01_00, spare_c01_00_g10, XOR2x1_ASAP7_75t_L, 41.418, 12.420
   c01_00, spare_c01_00_g11, XNOR2x1_ASAP7_75t_L, 42.066, 12.420
   c01_00, spare_c01_00_g12, MAJx2_ASAP7_75t_L, 41.580, 12.150
   c01_00, spare_c01_00_tie, TIELOx1_ASAP7_75t_L, 42.066, 11.610
   c01_01, spare_c01_01_f0, SDFHx1_ASAP7_75t_L, 41.742, 36.990
   c01_01, spare_c01_01_f1, SDFHx1_ASAP7_75t_L, 42.606, 36.720
   c01_01, spare_c01_01_g00, INVx2_ASAP7_75t_L, 41.418, 37.800
   c01_01, spare_c01_01_g01, BUFx2_ASAP7_75t_L, 41.634, 37.800
   c01_01, spare_c01_01_g02, NAND2x1_ASAP7_75t_L, 42.012, 36.720
   c01_01, spare_c01_01_g03, NAND3x1_ASAP7_75t_L, 41.364, 37.530
   c01_01, spare_c01_01_g04, NOR2x1_ASAP7_75t_L, 41.526, 36.450
   c01_01, spare_c01_01_g05, NOR3x1_ASAP7_75t_L, 41.256, 37.260
   c01_01, spare_c01_01_g06, AOI21x1_ASAP7_75t_L, 41.310, 36.990
   c01_01, spare_c01_01_g07, OAI21x1_ASAP7_75t_L, 41.850, 37.260
   c01_01, spare_c01_01_g08, AO22x1_ASAP7_75t_L, 42.498, 37.800
   c01_01, spare_c01_01_g09, OA22x2_ASAP7_75t_L, 41.472, 36.720
   c01_01, spare_c01_01_g10, XOR2x1_ASAP7_75t_L, 42.390, 37.530
   c01_01, spare_c01_01_g11, XNOR2x1_ASAP7_75t_L, 42.282, 37.260
   c01_01, spare_c01_01_g12, MAJx2_ASAP7_75t_L, 42.228, 36.450
   c01_01, spare_c01_01_tie, TIELOx1_ASAP7_75t_L, 42.336, 36.720
   c01_02, spare_c01_02_f0, SDFHx1_ASAP7_75t_L, 37.422, 62.640
   c01_02, spare_c01_02_f1, SDFHx1_ASAP7_75t_L, 37.638, 62.370
   c01_02, spare_c01_02_g00, INVx2_ASAP7_75t_L, 36.288, 62.100
   c01_02, spare_c01_02_g01, BUFx2_ASAP7_75t_L, 36.018, 62.100
   c01_02, spare_c01_02_g02, NAND2x1_ASAP7_75t_L, 36.126, 62.370
   c01_02, spare_c01_02_g03, NAND3x1_ASAP7_75t_L, 37.800, 61.830
   c01_02, spare_c01_02_g04, NOR2x1_ASAP7_75t_L, 37.260, 62.370
   c01_02, spare_c01_02_g05, NOR3x1_ASAP7_75t_L, 36.828, 62.640
   c01_02, spare_c01_02_g06, AOI21x1_ASAP7_75t_L, 36.396, 62.640
   c01_02, spare_c01_02_g07, OAI21x1_ASAP7_75t_L, 35.964, 62.640
   c01_02, spare_c01_02_g08, AO22x1_ASAP7_75t_L, 36.126, 61.830
   c01_02, spare_c01_02_g09, OA22x2_ASAP7_75t_L, 37.098, 61.830
   c01_02, spare_c01_02_g10, XOR2x1_ASAP7_75t_L, 37.206, 62.100
   c01_02, spare_c01_02_g11, XNOR2x1_ASAP7_75t_L, 37.854, 62.100
   c01_02, spare_c01_02_g12, MAJx2_ASAP7_75t_L, 36.612, 61.830
   c01_02, spare_c01_02_tie, TIELOx1_ASAP7_75t_L, 36.504, 62.100
   c01_03, spare_c01_03_f0, SDFHx1_ASAP7_75t_L, 37.908, 87.210
   c01_03, spare_c01_03_f1, SDFHx1_ASAP7_75t_L, 36.450, 87.210
   c01_03, spare_c01_03_g00, INVx2_ASAP7_75t_L, 36.288, 86.940
   c01_03, spare_c01_03_g01, BUFx2_ASAP7_75t_L, 36.180, 87.210
   c01_03, spare_c01_03_g02, NAND2x1_ASAP7_75t_L, 37.098, 86.940
   c01_03, spare_c01_03_g03, NAND3x1_ASAP7_75t_L, 38.016, 86.940
   c01_03, spare_c01_03_g04, NOR2x1_ASAP7_75t_L, 37.962, 86.670
   c01_03, spare_c01_03_g05, NOR3x1_ASAP7_75t_L, 37.368, 86.670
   c01_03, spare_c01_03_g06, AOI21x1_ASAP7_75t_L, 37.584, 86.940
   c01_03, spare_c01_03_g07, OAI21x1_ASAP7_75t_L, 36.504, 86.940
   c01_03, spare_c01_03_g08, AO22x1_ASAP7_75t_L, 36.342, 86.670
   c01_03, spare_c01_03_g09, OA22x2_ASAP7_75t_L, 36.828, 86.670
   c01_03, spare_c01_03_g10, XOR2x1_ASAP7_75t_L, 37.260, 86.400
   c01_03, spare_c01_03_g11, XNOR2x1_ASAP7_75t_L, 37.368, 86.130
   c01_03, spare_c01_03_g12, MAJx2_ASAP7_75t_L, 38.610, 86.940
   c01_03, spare_c01_03_tie, TIELOx1_ASAP7_75t_L, 36.936, 86.940
   c01_04, spare_c01_04_f0, SDFHx1_ASAP7_75t_L, 35.532, 111.510
   c01_04, spare_c01_04_f1, SDFHx1_ASAP7_75t_L, 34.884, 111.780
   c01_04, spare_c01_04_g00, INVx2_ASAP7_75t_L, 37.422, 112.590
   c01_04, spare_c01_04_g01, BUFx2_ASAP7_75t_L, 36.936, 112.590
   c01_04, spare_c01_04_g02, NAND2x1_ASAP7_75t_L, 36.396, 112.320
   c01_04, spare_c01_04_g03, NAND3x1_ASAP7_75t_L, 36.774, 111.780
   c01_04, spare_c01_04_g04, NOR2x1_ASAP7_75t_L, 36.774, 112.320
   c01_04, spare_c01_04_g05, NOR3x1_ASAP7_75t_L, 36.180, 112.590
   c01_04, spare_c01_04_g06, AOI21x1_ASAP7_75t_L, 36.828, 112.860
   c01_04, spare_c01_04_g07, OAI21x1_ASAP7_75t_L, 37.368, 112.050
   c01_04, spare_c01_04_g08, AO22x1_ASAP7_75t_L, 36.774, 112.050
   c01_04, spare_c01_04_g09, OA22x2_ASAP7_75t_L, 36.234, 111.780
   c01_04, spare_c01_04_g10, XOR2x1_ASAP7_75t_L, 37.260, 112.860
   c01_04, spare_c01_04_g11, XNOR2x1_ASAP7_75t_L, 37.152, 112.320
   c01_04, spare_c01_04_g12, MAJx2_ASAP7_75t_L, 36.342, 112.860
   c01_04, spare_c01_04_tie, TIELOx1_ASAP7_75t_L, 37.260, 112.590
   c01_05, spare_c01_05_f0, SDFHx1_ASAP7_75t_L, 42.066, 137.160
   c01_05, spare_c01_05_f1, SDFHx1_ASAP7_75t_L, 41.256, 136.620
   c01_05, spare_c01_05_g00, INVx2_ASAP7_75t_L, 42.336, 137.970
   c01_05, spare_c01_05_g01, BUFx2_ASAP7_75t_L, 41.634, 136.890
   c01_05, spare_c01_05_g02, NAND2x1_ASAP7_75t_L, 41.796, 137.700
   c01_05, spare_c01_05_g03, NAND3x1_ASAP7_75t_L, 41.202, 137.700
   c01_05, spare_c01_05_g04, NOR2x1_ASAP7_75t_L, 41.526, 137.430
   c01_05, spare_c01_05_g05, NOR3x1_ASAP7_75t_L, 42.120, 137.700
   c01_05, spare_c01_05_g06, AOI21x1_ASAP7_75t_L, 41.202, 136.890
   c01_05, spare_c01_05_g07, OAI21x1_ASAP7_75t_L, 41.094, 137.430
   c01_05, spare_c01_05_g08, AO22x1_ASAP7_75t_L, 41.580, 137.970
   c01_05, spare_c01_05_g09, OA22x2_ASAP7_75t_L, 41.904, 136.890
   c01_05, spare_c01_05_g10, XOR2x1_ASAP7_75t_L, 42.336, 137.430
   c01_05, spare_c01_05_g11, XNOR2x1_ASAP7_75t_L, 42.552, 136.890
   c01_05, spare_c01_05_g12, MAJx2_ASAP7_75t_L, 41.580, 137.160
   c01_05, spare_c01_05_tie, TIELOx1_ASAP7_75t_L, 41.850, 137.430
   c01_06, spare_c01_06_f0, SDFHx1_ASAP7_75t_L, 41.094, 161.730
   c01_06, spare_c01_06_f1, SDFHx1_ASAP7_75t_L, 42.120, 161.190
   c01_06, spare_c01_06_g00, INVx2_ASAP7_75t_L, 41.904, 161.190
   c01_06, spare_c01_06_g01, BUFx2_ASAP7_75t_L, 41.634, 161.190
   c01_06, spare_c01_06_g02, NAND2x1_ASAP7_75t_L, 41.526, 162.000
   c01_06, spare_c01_06_g03, NAND3x1_ASAP7_75t_L, 41.688, 161.460
   c01_06, spare_c01_06_g04, NOR2x1_ASAP7_75t_L, 41.364, 161.460
   c01_06, spare_c01_06_g05, NOR3x1_ASAP7_75t_L, 41.472, 162.540
   c01_06, spare_c01_06_g06, AOI21x1_ASAP7_75t_L, 42.390, 161.460
   c01_06, spare_c01_06_g07, OAI21x1_ASAP7_75t_L, 41.310, 162.270
   c01_06, spare_c01_06_g08, AO22x1_ASAP7_75t_L, 41.850, 162.000
   c01_06, spare_c01_06_g09, OA22x2_ASAP7_75t_L, 42.444, 161.730
   c01_06, spare_c01_06_g10, XOR2x1_ASAP7_75t_L, 42.336, 162.000
   c01_06, spare_c01_06_g11, XNOR2x1_ASAP7_75t_L, 42.444, 162.270
   c01_06, spare_c01_06_g12, MAJx2_ASAP7_75t_L, 41.958, 162.270
   c01_06, spare_c01_06_tie, TIELOx1_ASAP7_75t_L, 42.066, 162.540
   c02_00, spare_c02_00_f0, SDFHx1_ASAP7_75t_L, 53.352, 10.800
   c02_00, spare_c02_00_f1, SDFHx1_ASAP7_75t_L, 52.542, 12.420
   c02_00, spare_c02_00_g00, INVx2_ASAP7_75t_L, 54.054, 11.610
   c02_00, spare_c02_00_g01, BUFx2_ASAP7_75t_L, 53.514, 12.960
   c02_00, spare_c02_00_g02, NAND2x1_ASAP7_75t_L, 53.730, 11.610
   c02_00, spare_c02_00_g03, NAND3x1_ASAP7_75t_L, 54.324, 13.500
   c02_00, spare_c02_00_g04, NOR2x1_ASAP7_75t_L, 54.594, 12.690
   c02_00, spare_c02_00_g05, NOR3x1_ASAP7_75t_L, 54.324, 12.960
   c02_00, spare_c02_00_g06, AOI21x1_ASAP7_75t_L, 54.378, 11.070
   c02_00, spare_c02_00_g07, OAI21x1_ASAP7_75t_L, 54.000, 12.420
   c02_00, spare_c02_00_g08, AO22x1_ASAP7_75t_L, 54.432, 12.150
   c02_00, spare_c02_00_g09, OA22x2_ASAP7_75t_L, 53.784, 12.960
   c02_00, spare_c02_00_g10, XOR2x1_ASAP7_75t_L, 54.270, 11.340
   c02_00, spare_c02_00_g11, XNOR2x1_ASAP7_75t_L, 54.270, 13.230
   c02_00, spare_c02_00_g12, MAJx2_ASAP7_75t_L, 54.432, 12.420
   c02_00, spare_c02_00_tie, TIELOx1_ASAP7_75t_L, 54.270, 12.150
   c02_01, spare_c02_01_f0, SDFHx1_ASAP7_75t_L, 52.812, 36.720
   c02_01, spare_c02_01_f1, SDFHx1_ASAP7_75t_L, 53.352, 37.260
   c02_01, spare_c02_01_g00, INVx2_ASAP7_75t_L, 53.892, 36.450
   c02_01, spare_c02_01_g01, BUFx2_ASAP7_75t_L, 52.812, 37.530
   c02_01, spare_c02_01_g02, NAND2x1_ASAP7_75t_L, 53.946, 36.180
   c02_01, spare_c02_01_g03, NAND3x1_ASAP7_75t_L, 54.108, 36.450
   c02_01, spare_c02_01_g04, NOR2x1_ASAP7_75t_L, 53.028, 37.260
   c02_01, spare_c02_01_g05, NOR3x1_ASAP7_75t_L, 54.162, 36.720
   c02_01, spare_c02_01_g06, AOI21x1_ASAP7_75t_L, 52.920, 37.800
   c02_01, spare_c02_01_g07, OAI21x1_ASAP7_75t_L, 54.162, 37.800
   c02_01, spare_c02_01_g08, AO22x1_ASAP7_75t_L, 54.270, 36.180
   c02_01, spare_c02_01_g09, OA22x2_ASAP7_75t_L, 54.216, 37.530
   c02_01, spare_c02_01_g10, XOR2x1_ASAP7_75t_L, 53.568, 37.530
   c02_01, spare_c02_01_g11, XNOR2x1_ASAP7_75t_L, 53.352, 37.800
   c02_01, spare_c02_01_g12, MAJx2_ASAP7_75t_L, 53.082, 37.530
   c02_01, spare_c02_01_tie, TIELOx1_ASAP7_75t_L, 53.730, 36.180
   c02_02, spare_c02_02_f0, SDFHx1_ASAP7_75t_L, 61.938, 62.640
   c02_02, spare_c02_02_f1, SDFHx1_ASAP7_75t_L, 62.694, 62.370
   c02_02, spare_c02_02_g00, INVx2_ASAP7_75t_L, 61.020, 61.830
   c02_02, spare_c02_02_g01, BUFx2_ASAP7_75t_L, 61.722, 61.830
   c02_02, spare_c02_02_g02, NAND2x1_ASAP7_75t_L, 60.696, 61.830
   c02_02, spare_c02_02_g03, NAND3x1_ASAP7_75t_L, 61.992, 61.830
   c02_02, spare_c02_02_g04, NOR2x1_ASAP7_75t_L, 61.398, 61.830
   c02_02, spare_c02_02_g05, NOR3x1_ASAP7_75t_L, 62.100, 62.370
   c02_02, spare_c02_02_g06, AOI21x1_ASAP7_75t_L, 60.156, 62.370
   c02_02, spare_c02_02_g07, OAI21x1_ASAP7_75t_L, 61.506, 62.910
   c02_02, spare_c02_02_g08, AO22x1_ASAP7_75t_L, 62.100, 61.290
   c02_02, spare_c02_02_g09, OA22x2_ASAP7_75t_L, 60.264, 61.560
   c02_02, spare_c02_02_g10, XOR2x1_ASAP7_75t_L, 61.344, 62.370
   c02_02, spare_c02_02_g11, XNOR2x1_ASAP7_75t_L, 62.910, 61.560
   c02_02, spare_c02_02_g12, MAJx2_ASAP7_75t_L, 61.398, 62.100
   c02_02, spare_c02_02_tie, TIELOx1_ASAP7_75t_L, 60.804, 61.560
   c02_03, spare_c02_03_f0, SDFHx1_ASAP7_75t_L, 62.694, 86.940
   c02_03, spare_c02_03_f1, SDFHx1_ASAP7_75t_L, 62.856, 86.400
   c02_03, spare_c02_03_g00, INVx2_ASAP7_75t_L, 61.938, 87.480
   c02_03, spare_c02_03_g01, BUFx2_ASAP7_75t_L, 61.668, 87.480
   c02_03, spare_c02_03_g02, NAND2x1_ASAP7_75t_L, 62.316, 87.210
   c02_03, spare_c02_03_g03, NAND3x1_ASAP7_75t_L, 62.532, 87.480
   c02_03, spare_c02_03_g04, NOR2x1_ASAP7_75t_L, 62.208, 87.480
   c02_03, spare_c02_03_g05, NOR3x1_ASAP7_75t_L, 62.100, 86.940
   c02_03, spare_c02_03_g06, AOI21x1_ASAP7_75t_L, 61.182, 87.210
   c02_03, spare_c02_03_g07, OAI21x1_ASAP7_75t_L, 61.182, 86.940
   c02_03, spare_c02_03_g08, AO22x1_ASAP7_75t_L, 61.344, 86.670
   c02_03, spare_c02_03_g09, OA22x2_ASAP7_75t_L, 61.830, 86.670
   c02_03, spare_c02_03_g10, XOR2x1_ASAP7_75t_L, 61.614, 87.210
   c02_03, spare_c02_03_g11, XNOR2x1_ASAP7_75t_L, 62.370, 86.670
   c02_03, spare_c02_03_g12, MAJx2_ASAP7_75t_L, 61.614, 86.940
   c02_03, spare_c02_03_tie, TIELOx1_ASAP7_75t_L, 61.398, 87.480
   c02_04, spare_c02_04_f0, SDFHx1_ASAP7_75t_L, 61.236, 111.780
   c02_04, spare_c02_04_f1, SDFHx1_ASAP7_75t_L, 61.938, 111.510
   c02_04, spare_c02_04_g00, INVx2_ASAP7_75t_L, 61.506, 112.590
   c02_04, spare_c02_04_g01, BUFx2_ASAP7_75t_L, 61.074, 112.320
   c02_04, spare_c02_04_g02, NAND2x1_ASAP7_75t_L, 62.208, 112.590
   c02_04, spare_c02_04_g03, NAND3x1_ASAP7_75t_L, 62.802, 111.780
   c02_04, spare_c02_04_g04, NOR2x1_ASAP7_75t_L, 61.884, 112.590
   c02_04, spare_c02_04_g05, NOR3x1_ASAP7_75t_L, 61.938, 112.320
   c02_04, spare_c02_04_g06, AOI21x1_ASAP7_75t_L, 62.208, 112.050
   c02_04, spare_c02_04_g07, OAI21x1_ASAP7_75t_L, 61.506, 112.320
   c02_04, spare_c02_04_g08, AO22x1_ASAP7_75t_L, 62.640, 112.050
   c02_04, spare_c02_04_g09, OA22x2_ASAP7_75t_L, 61.614, 112.050
   c02_04, spare_c02_04_g10, XOR2x1_ASAP7_75t_L, 62.532, 112.320
   c02_04, spare_c02_04_g11, XNOR2x1_ASAP7_75t_L, 63.126, 112.050
   c02_04, spare_c02_04_g12, MAJx2_ASAP7_75t_L, 63.180, 112.320
   c02_04, spare_c02_04_tie, TIELOx1_ASAP7_75t_L, 61.344, 112.320
   c02_05, spare_c02_05_f0, SDFHx1_ASAP7_75t_L, 53.406, 135.540
   c02_05, spare_c02_05_f1, SDFHx1_ASAP7_75t_L, 53.568, 137.160
   c02_05, spare_c02_05_g00, INVx2_ASAP7_75t_L, 54.378, 137.430
   c02_05, spare_c02_05_g01, BUFx2_ASAP7_75t_L, 54.540, 138.240
   c02_05, spare_c02_05_g02, NAND2x1_ASAP7_75t_L, 54.216, 138.240
   c02_05, spare_c02_05_g03, NAND3x1_ASAP7_75t_L, 53.676, 137.700
   c02_05, spare_c02_05_g04, NOR2x1_ASAP7_75t_L, 53.946, 136.620
   c02_05, spare_c02_05_g05, NOR3x1_ASAP7_75t_L, 54.324, 135.810
   c02_05, spare_c02_05_g06, AOI21x1_ASAP7_75t_L, 54.000, 136.890
   c02_05, spare_c02_05_g07, OAI21x1_ASAP7_75t_L, 54.486, 136.350
   c02_05, spare_c02_05_g08, AO22x1_ASAP7_75t_L, 54.432, 137.970
   c02_05, spare_c02_05_g09, OA22x2_ASAP7_75t_L, 53.838, 137.430
   c02_05, spare_c02_05_g10, XOR2x1_ASAP7_75t_L, 54.270, 136.620
   c02_05, spare_c02_05_g11, XNOR2x1_ASAP7_75t_L, 54.270, 137.700
   c02_05, spare_c02_05_g12, MAJx2_ASAP7_75t_L, 54.432, 136.890
   c02_05, spare_c02_05_tie, TIELOx1_ASAP7_75t_L, 54.594, 137.430
   c02_06, spare_c02_06_f0, SDFHx1_ASAP7_75t_L, 53.460, 161.190
   c02_06, spare_c02_06_f1, SDFHx1_ASAP7_75t_L, 53.568, 160.920
   c02_06, spare_c02_06_g00, INVx2_ASAP7_75t_L, 53.892, 162.270
   c02_06, spare_c02_06_g01, BUFx2_ASAP7_75t_L, 53.568, 162.810
   c02_06, spare_c02_06_g02, NAND2x1_ASAP7_75t_L, 54.162, 162.540
   c02_06, spare_c02_06_g03, NAND3x1_ASAP7_75t_L, 54.000, 161.460
   c02_06, spare_c02_06_g04, NOR2x1_ASAP7_75t_L, 54.270, 161.730
   c02_06, spare_c02_06_g05, NOR3x1_ASAP7_75t_L, 53.838, 162.810
   c02_06, spare_c02_06_g06, AOI21x1_ASAP7_75t_L, 53.838, 161.730
   c02_06, spare_c02_06_g07, OAI21x1_ASAP7_75t_L, 54.108, 162.270
   c02_06, spare_c02_06_g08, AO22x1_ASAP7_75t_L, 53.406, 162.270
   c02_06, spare_c02_06_g09, OA22x2_ASAP7_75t_L, 53.730, 163.080
   c02_06, spare_c02_06_g10, XOR2x1_ASAP7_75t_L, 53.352, 162.540
   c02_06, spare_c02_06_g11, XNOR2x1_ASAP7_75t_L, 53.676, 162.000
   c02_06, spare_c02_06_g12, MAJx2_ASAP7_75t_L, 54.378, 162.000
   c02_06, spare_c02_06_tie, TIELOx1_ASAP7_75t_L, 53.676, 161.730
   c03_00, spare_c03_00_f0, SDFHx1_ASAP7_75t_L, 91.908, 12.420
   c03_00, spare_c03_00_f1, SDFHx1_ASAP7_75t_L, 92.178, 12.690
   c03_00, spare_c03_00_g00, INVx2_ASAP7_75t_L, 91.962, 11.880
   c03_00, spare_c03_00_g01, BUFx2_ASAP7_75t_L, 91.692, 11.880
   c03_00, spare_c03_00_g02, NAND2x1_ASAP7_75t_L, 92.178, 11.880
   c03_00, spare_c03_00_g03, NAND3x1_ASAP7_75t_L, 91.530, 12.960
   c03_00, spare_c03_00_g04, NOR2x1_ASAP7_75t_L, 91.584, 12.420
   c03_00, spare_c03_00_g05, NOR3x1_ASAP7_75t_L, 90.882, 11.610
   c03_00, spare_c03_00_g06, AOI21x1_ASAP7_75t_L, 90.828, 11.880
   c03_00, spare_c03_00_g07, OAI21x1_ASAP7_75t_L, 91.260, 11.880
   c03_00, spare_c03_00_g08, AO22x1_ASAP7_75t_L, 91.530, 12.690
   c03_00, spare_c03_00_g09, OA22x2_ASAP7_75t_L, 92.610, 12.960
   c03_00, spare_c03_00_g10, XOR2x1_ASAP7_75t_L, 92.502, 11.880
   c03_00, spare_c03_00_g11, XNOR2x1_ASAP7_75t_L, 92.826, 12.150
   c03_00, spare_c03_00_g12, MAJx2_ASAP7_75t_L, 90.936, 12.690
   c03_00, spare_c03_00_tie, TIELOx1_ASAP7_75t_L, 91.422, 12.420
   c03_01, spare_c03_01_f0, SDFHx1_ASAP7_75t_L, 96.660, 38.070
   c03_01, spare_c03_01_f1, SDFHx1_ASAP7_75t_L, 99.414, 38.070
   c03_01, spare_c03_01_g00, INVx2_ASAP7_75t_L, 91.530, 36.990
   c03_01, spare_c03_01_g01, BUFx2_ASAP7_75t_L, 91.746, 36.990
   c03_01, spare_c03_01_g02, NAND2x1_ASAP7_75t_L, 91.746, 37.530
   c03_01, spare_c03_01_g03, NAND3x1_ASAP7_75t_L, 91.530, 37.800
   c03_01, spare_c03_01_g04, NOR2x1_ASAP7_75t_L, 91.638, 37.260
   c03_01, spare_c03_01_g05, NOR3x1_ASAP7_75t_L, 92.070, 37.530
   c03_01, spare_c03_01_g06, AOI21x1_ASAP7_75t_L, 91.098, 37.260
   c03_01, spare_c03_01_g07, OAI21x1_ASAP7_75t_L, 92.016, 37.260
   c03_01, spare_c03_01_g08, AO22x1_ASAP7_75t_L, 91.260, 37.530
   c03_01, spare_c03_01_g09, OA22x2_ASAP7_75t_L, 92.880, 36.720
   c03_01, spare_c03_01_g10, XOR2x1_ASAP7_75t_L, 93.150, 37.260
   c03_01, spare_c03_01_g11, XNOR2x1_ASAP7_75t_L, 92.016, 36.990
   c03_01, spare_c03_01_g12, MAJx2_ASAP7_75t_L, 92.070, 36.720
   c03_01, spare_c03_01_tie, TIELOx1_ASAP7_75t_L, 91.368, 36.990
   c03_02, spare_c03_02_f0, SDFHx1_ASAP7_75t_L, 87.534, 62.370
   c03_02, spare_c03_02_f1, SDFHx1_ASAP7_75t_L, 87.480, 62.100
   c03_02, spare_c03_02_g00, INVx2_ASAP7_75t_L, 86.238, 61.830
   c03_02, spare_c03_02_g01, BUFx2_ASAP7_75t_L, 85.968, 61.830
   c03_02, spare_c03_02_g02, NAND2x1_ASAP7_75t_L, 86.130, 62.640
   c03_02, spare_c03_02_g03, NAND3x1_ASAP7_75t_L, 86.886, 62.640
   c03_02, spare_c03_02_g04, NOR2x1_ASAP7_75t_L, 86.022, 62.100
   c03_02, spare_c03_02_g05, NOR3x1_ASAP7_75t_L, 86.940, 62.370
   c03_02, spare_c03_02_g06, AOI21x1_ASAP7_75t_L, 86.454, 62.640
   c03_02, spare_c03_02_g07, OAI21x1_ASAP7_75t_L, 86.508, 62.370
   c03_02, spare_c03_02_g08, AO22x1_ASAP7_75t_L, 86.454, 61.830
   c03_02, spare_c03_02_g09, OA22x2_ASAP7_75t_L, 87.210, 61.830
   c03_02, spare_c03_02_g10, XOR2x1_ASAP7_75t_L, 87.588, 62.640
   c03_02, spare_c03_02_g11, XNOR2x1_ASAP7_75t_L, 86.346, 62.100
   c03_02, spare_c03_02_g12, MAJx2_ASAP7_75t_L, 86.994, 62.100
   c03_02, spare_c03_02_tie, TIELOx1_ASAP7_75t_L, 86.940, 61.830
   c03_03, spare_c03_03_f0, SDFHx1_ASAP7_75t_L, 87.966, 86.940
   c03_03, spare_c03_03_f1, SDFHx1_ASAP7_75t_L, 88.236, 87.480
   c03_03, spare_c03_03_g00, INVx2_ASAP7_75t_L, 85.860, 87.750
   c03_03, spare_c03_03_g01, BUFx2_ASAP7_75t_L, 85.590, 87.750
   c03_03, spare_c03_03_g02, NAND2x1_ASAP7_75t_L, 86.616, 87.750
   c03_03, spare_c03_03_g03, NAND3x1_ASAP7_75t_L, 86.670, 86.670
   c03_03, spare_c03_03_g04, NOR2x1_ASAP7_75t_L, 86.724, 87.210
   c03_03, spare_c03_03_g05, NOR3x1_ASAP7_75t_L, 86.724, 86.940
   c03_03, spare_c03_03_g06, AOI21x1_ASAP7_75t_L, 85.590, 87.480
   c03_03, spare_c03_03_g07, OAI21x1_ASAP7_75t_L, 86.724, 87.480
   c03_03, spare_c03_03_g08, AO22x1_ASAP7_75t_L, 86.076, 87.480
   c03_03, spare_c03_03_g09, OA22x2_ASAP7_75t_L, 87.264, 87.480
   c03_03, spare_c03_03_g10, XOR2x1_ASAP7_75t_L, 87.318, 86.940
   c03_03, spare_c03_03_g11, XNOR2x1_ASAP7_75t_L, 87.264, 86.670
   c03_03, spare_c03_03_g12, MAJx2_ASAP7_75t_L, 86.130, 87.750
   c03_03, spare_c03_03_tie, TIELOx1_ASAP7_75t_L, 86.562, 87.480
   c03_04, spare_c03_04_f0, SDFHx1_ASAP7_75t_L, 87.372, 112.320
   c03_04, spare_c03_04_f1, SDFHx1_ASAP7_75t_L, 87.426, 112.050
   c03_04, spare_c03_04_g00, INVx2_ASAP7_75t_L, 87.102, 112.590
   c03_04, spare_c03_04_g01, BUFx2_ASAP7_75t_L, 87.102, 112.320
   c03_04, spare_c03_04_g02, NAND2x1_ASAP7_75t_L, 86.184, 112.050
   c03_04, spare_c03_04_g03, NAND3x1_ASAP7_75t_L, 86.076, 112.320
   c03_04, spare_c03_04_g04, NOR2x1_ASAP7_75t_L, 86.076, 111.780
   c03_04, spare_c03_04_g05, NOR3x1_ASAP7_75t_L, 87.048, 111.780
   c03_04, spare_c03_04_g06, AOI21x1_ASAP7_75t_L, 86.994, 112.050
   c03_04, spare_c03_04_g07, OAI21x1_ASAP7_75t_L, 86.670, 112.320
   c03_04, spare_c03_04_g08, AO22x1_ASAP7_75t_L, 86.022, 112.590
   c03_04, spare_c03_04_g09, OA22x2_ASAP7_75t_L, 86.454, 111.780
   c03_04, spare_c03_04_g10, XOR2x1_ASAP7_75t_L, 87.750, 112.590
   c03_04, spare_c03_04_g11, XNOR2x1_ASAP7_75t_L, 87.750, 111.780
   c03_04, spare_c03_04_g12, MAJx2_ASAP7_75t_L, 86.508, 112.590
   c03_04, spare_c03_04_tie, TIELOx1_ASAP7_75t_L, 87.426, 112.590
   c03_05, spare_c03_05_f0, SDFHx1_ASAP7_75t_L, 91.692, 136.890
   c03_05, spare_c03_05_f1, SDFHx1_ASAP7_75t_L, 91.638, 137.160
   c03_05, spare_c03_05_g00, INVx2_ASAP7_75t_L, 90.936, 137.160
   c03_05, spare_c03_05_g01, BUFx2_ASAP7_75t_L, 91.260, 137.430
   c03_05, spare_c03_05_g02, NAND2x1_ASAP7_75t_L, 90.828, 136.890
   c03_05, spare_c03_05_g03, NAND3x1_ASAP7_75t_L, 91.746, 136.620
   c03_05, spare_c03_05_g04, NOR2x1_ASAP7_75t_L, 91.422, 136.350
   c03_05, spare_c03_05_g05, NOR3x1_ASAP7_75t_L, 90.828, 136.350
   c03_05, spare_c03_05_g06, AOI21x1_ASAP7_75t_L, 91.314, 136.620
   c03_05, spare_c03_05_g07, OAI21x1_ASAP7_75t_L, 90.828, 137.430
   c03_05, spare_c03_05_g08, AO22x1_ASAP7_75t_L, 91.152, 137.160
   c03_05, spare_c03_05_g09, OA22x2_ASAP7_75t_L, 91.152, 136.890
   c03_05, spare_c03_05_g10, XOR2x1_ASAP7_75t_L, 92.340, 136.620
   c03_05, spare_c03_05_g11, XNOR2x1_ASAP7_75t_L, 91.530, 137.430
   c03_05, spare_c03_05_g12, MAJx2_ASAP7_75t_L, 90.828, 136.620
   c03_05, spare_c03_05_tie, TIELOx1_ASAP7_75t_L, 91.746, 136.350
   c03_06, spare_c03_06_f0, SDFHx1_ASAP7_75t_L, 91.152, 162.810
   c03_06, spare_c03_06_f1, SDFHx1_ASAP7_75t_L, 91.260, 163.350
   c03_06, spare_c03_06_g00, INVx2_ASAP7_75t_L, 90.936, 161.460
   c03_06, spare_c03_06_g01, BUFx2_ASAP7_75t_L, 91.260, 161.190
   c03_06, spare_c03_06_g02, NAND2x1_ASAP7_75t_L, 91.368, 162.000
   c03_06, spare_c03_06_g03, NAND3x1_ASAP7_75t_L, 91.692, 162.000
   c03_06, spare_c03_06_g04, NOR2x1_ASAP7_75t_L, 91.314, 161.460
   c03_06, spare_c03_06_g05, NOR3x1_ASAP7_75t_L, 91.206, 162.270
   c03_06, spare_c03_06_g06, AOI21x1_ASAP7_75t_L, 91.368, 161.730
   c03_06, spare_c03_06_g07, OAI21x1_ASAP7_75t_L, 91.368, 163.080
   c03_06, spare_c03_06_g08, AO22x1_ASAP7_75t_L, 90.882, 161.730
   c03_06, spare_c03_06_g09, OA22x2_ASAP7_75t_L, 90.828, 162.000
   c03_06, spare_c03_06_g10, XOR2x1_ASAP7_75t_L, 91.854, 161.730
   c03_06, spare_c03_06_g11, XNOR2x1_ASAP7_75t_L, 91.854, 162.270
   c03_06, spare_c03_06_g12, MAJx2_ASAP7_75t_L, 91.638, 161.460
   c03_06, spare_c03_06_tie, TIELOx1_ASAP7_75t_L, 91.152, 161.460
   c04_00, spare_c04_00_f0, SDFHx1_ASAP7_75t_L, 102.276, 12.690
   c04_00, spare_c04_00_f1, SDFHx1_ASAP7_75t_L, 102.762, 12.420
   c04_00, spare_c04_00_g00, INVx2_ASAP7_75t_L, 104.112, 12.690
   c04_00, spare_c04_00_g01, BUFx2_ASAP7_75t_L, 103.572, 13.230
   c04_00, spare_c04_00_g02, NAND2x1_ASAP7_75t_L, 103.248, 13.230
   c04_00, spare_c04_00_g03, NAND3x1_ASAP7_75t_L, 103.896, 12.960
   c04_00, spare_c04_00_g04, NOR2x1_ASAP7_75t_L, 103.680, 11.880
   c04_00, spare_c04_00_g05, NOR3x1_ASAP7_75t_L, 103.356, 11.070
   c04_00, spare_c04_00_g06, AOI21x1_ASAP7_75t_L, 103.950, 11.070
   c04_00, spare_c04_00_g07, OAI21x1_ASAP7_75t_L, 104.166, 12.420
   c04_00, spare_c04_00_g08, AO22x1_ASAP7_75t_L, 103.626, 12.690
   c04_00, spare_c04_00_g09, OA22x2_ASAP7_75t_L, 103.950, 11.340
   c04_00, spare_c04_00_g10, XOR2x1_ASAP7_75t_L, 104.004, 11.880
   c04_00, spare_c04_00_g11, XNOR2x1_ASAP7_75t_L, 103.302, 11.340
   c04_00, spare_c04_00_g12, MAJx2_ASAP7_75t_L, 102.870, 11.070
   c04_00, spare_c04_00_tie, TIELOx1_ASAP7_75t_L, 104.328, 12.690
   c04_01, spare_c04_01_f0, SDFHx1_ASAP7_75t_L, 102.006, 36.720
   c04_01, spare_c04_01_f1, SDFHx1_ASAP7_75t_L, 101.952, 37.530
   c04_01, spare_c04_01_g00, INVx2_ASAP7_75t_L, 103.464, 36.450
   c04_01, spare_c04_01_g01, BUFx2_ASAP7_75t_L, 103.410, 38.070
   c04_01, spare_c04_01_g02, NAND2x1_ASAP7_75t_L, 103.194, 37.800
   c04_01, spare_c04_01_g03, NAND3x1_ASAP7_75t_L, 103.680, 37.530
   c04_01, spare_c04_01_g04, NOR2x1_ASAP7_75t_L, 104.166, 37.260
   c04_01, spare_c04_01_g05, NOR3x1_ASAP7_75t_L, 103.464, 36.180
   c04_01, spare_c04_01_g06, AOI21x1_ASAP7_75t_L, 104.004, 36.450
   c04_01, spare_c04_01_g07, OAI21x1_ASAP7_75t_L, 102.762, 37.800
   c04_01, spare_c04_01_g08, AO22x1_ASAP7_75t_L, 103.626, 37.800
   c04_01, spare_c04_01_g09, OA22x2_ASAP7_75t_L, 103.140, 36.990
   c04_01, spare_c04_01_g10, XOR2x1_ASAP7_75t_L, 103.680, 38.070
   c04_01, spare_c04_01_g11, XNOR2x1_ASAP7_75t_L, 103.356, 37.260
   c04_01, spare_c04_01_g12, MAJx2_ASAP7_75t_L, 103.356, 36.720
   c04_01, spare_c04_01_tie, TIELOx1_ASAP7_75t_L, 104.004, 37.260
   c04_02, spare_c04_02_f0, SDFHx1_ASAP7_75t_L, 112.428, 61.830
   c04_02, spare_c04_02_f1, SDFHx1_ASAP7_75t_L, 112.644, 61.560
   c04_02, spare_c04_02_g00, INVx2_ASAP7_75t_L, 111.186, 62.370
   c04_02, spare_c04_02_g01, BUFx2_ASAP7_75t_L, 111.186, 61.830
   c04_02, spare_c04_02_g02, NAND2x1_ASAP7_75t_L, 111.780, 62.100
   c04_02, spare_c04_02_g03, NAND3x1_ASAP7_75t_L, 112.320, 62.100
   c04_02, spare_c04_02_g04, NOR2x1_ASAP7_75t_L, 112.320, 61.290
   c04_02, spare_c04_02_g05, NOR3x1_ASAP7_75t_L, 112.914, 62.100
   c04_02, spare_c04_02_g06, AOI21x1_ASAP7_75t_L, 111.132, 62.100
   c04_02, spare_c04_02_g07, OAI21x1_ASAP7_75t_L, 111.456, 61.830
   c04_02, spare_c04_02_g08, AO22x1_ASAP7_75t_L, 111.402, 61.560
   c04_02, spare_c04_02_g09, OA22x2_ASAP7_75t_L, 111.780, 61.290
   c04_02, spare_c04_02_g10, XOR2x1_ASAP7_75t_L, 112.644, 62.370
   c04_02, spare_c04_02_g11, XNOR2x1_ASAP7_75t_L, 111.780, 62.370
   c04_02, spare_c04_02_g12, MAJx2_ASAP7_75t_L, 111.888, 61.830
   c04_02, spare_c04_02_tie, TIELOx1_ASAP7_75t_L, 111.402, 62.370
   c04_03, spare_c04_03_f0, SDFHx1_ASAP7_75t_L, 112.806, 86.400
   c04_03, spare_c04_03_f1, SDFHx1_ASAP7_75t_L, 111.456, 86.400
   c04_03, spare_c04_03_g00, INVx2_ASAP7_75t_L, 111.780, 86.940
   c04_03, spare_c04_03_g01, BUFx2_ASAP7_75t_L, 111.510, 87.210
   c04_03, spare_c04_03_g02, NAND2x1_ASAP7_75t_L, 111.834, 87.210
   c04_03, spare_c04_03_g03, NAND3x1_ASAP7_75t_L, 112.590, 86.940
   c04_03, spare_c04_03_g04, NOR2x1_ASAP7_75t_L, 111.456, 86.940
   c04_03, spare_c04_03_g05, NOR3x1_ASAP7_75t_L, 112.590, 87.210
   c04_03, spare_c04_03_g06, AOI21x1_ASAP7_75t_L, 112.104, 86.670
   c04_03, spare_c04_03_g07, OAI21x1_ASAP7_75t_L, 111.078, 87.210
   c04_03, spare_c04_03_g08, AO22x1_ASAP7_75t_L, 112.050, 87.480
   c04_03, spare_c04_03_g09, OA22x2_ASAP7_75t_L, 111.996, 86.940
   c04_03, spare_c04_03_g10, XOR2x1_ASAP7_75t_L, 113.292, 86.670
   c04_03, spare_c04_03_g11, XNOR2x1_ASAP7_75t_L, 112.050, 87.750
   c04_03, spare_c04_03_g12, MAJx2_ASAP7_75t_L, 112.644, 86.670
   c04_03, spare_c04_03_tie, TIELOx1_ASAP7_75t_L, 111.294, 87.480
   c04_04, spare_c04_04_f0, SDFHx1_ASAP7_75t_L, 112.590, 112.050
   c04_04, spare_c04_04_f1, SDFHx1_ASAP7_75t_L, 112.266, 111.780
   c04_04, spare_c04_04_g00, INVx2_ASAP7_75t_L, 111.726, 112.590
   c04_04, spare_c04_04_g01, BUFx2_ASAP7_75t_L, 111.024, 112.320
   c04_04, spare_c04_04_g02, NAND2x1_ASAP7_75t_L, 111.402, 112.590
   c04_04, spare_c04_04_g03, NAND3x1_ASAP7_75t_L, 111.240, 113.130
   c04_04, spare_c04_04_g04, NOR2x1_ASAP7_75t_L, 111.078, 112.590
   c04_04, spare_c04_04_g05, NOR3x1_ASAP7_75t_L, 112.212, 112.320
   c04_04, spare_c04_04_g06, AOI21x1_ASAP7_75t_L, 111.186, 112.050
   c04_04, spare_c04_04_g07, OAI21x1_ASAP7_75t_L, 111.834, 111.780
   c04_04, spare_c04_04_g08, AO22x1_ASAP7_75t_L, 111.726, 112.320
   c04_04, spare_c04_04_g09, OA22x2_ASAP7_75t_L, 111.942, 112.590
   c04_04, spare_c04_04_g10, XOR2x1_ASAP7_75t_L, 112.482, 112.590
   c04_04, spare_c04_04_g11, XNOR2x1_ASAP7_75t_L, 112.806, 113.130
   c04_04, spare_c04_04_g12, MAJx2_ASAP7_75t_L, 111.942, 112.050
   c04_04, spare_c04_04_tie, TIELOx1_ASAP7_75t_L, 111.564, 112.320
   c04_05, spare_c04_05_f0, SDFHx1_ASAP7_75t_L, 102.978, 136.350
   c04_05, spare_c04_05_f1, SDFHx1_ASAP7_75t_L, 102.978, 136.890
   c04_05, spare_c04_05_g00, INVx2_ASAP7_75t_L, 103.896, 137.430
   c04_05, spare_c04_05_g01, BUFx2_ASAP7_75t_L, 103.626, 137.430
   c04_05, spare_c04_05_g02, NAND2x1_ASAP7_75t_L, 104.166, 137.700
   c04_05, spare_c04_05_g03, NAND3x1_ASAP7_75t_L, 103.950, 138.510
   c04_05, spare_c04_05_g04, NOR2x1_ASAP7_75t_L, 103.626, 137.700
   c04_05, spare_c04_05_g05, NOR3x1_ASAP7_75t_L, 103.950, 138.240
   c04_05, spare_c04_05_g06, AOI21x1_ASAP7_75t_L, 103.410, 136.620
   c04_05, spare_c04_05_g07, OAI21x1_ASAP7_75t_L, 103.572, 137.970
   c04_05, spare_c04_05_g08, AO22x1_ASAP7_75t_L, 104.112, 137.430
   c04_05, spare_c04_05_g09, OA22x2_ASAP7_75t_L, 103.896, 137.160
   c04_05, spare_c04_05_g10, XOR2x1_ASAP7_75t_L, 104.004, 137.970
   c04_05, spare_c04_05_g11, XNOR2x1_ASAP7_75t_L, 103.842, 136.620
   c04_05, spare_c04_05_g12, MAJx2_ASAP7_75t_L, 104.166, 136.080
   c04_05, spare_c04_05_tie, TIELOx1_ASAP7_75t_L, 103.788, 138.240
   c04_06, spare_c04_06_f0, SDFHx1_ASAP7_75t_L, 102.546, 160.110
   c04_06, spare_c04_06_f1, SDFHx1_ASAP7_75t_L, 103.302, 160.380
   c04_06, spare_c04_06_g00, INVx2_ASAP7_75t_L, 103.788, 162.000
   c04_06, spare_c04_06_g01, BUFx2_ASAP7_75t_L, 103.410, 162.540
   c04_06, spare_c04_06_g02, NAND2x1_ASAP7_75t_L, 102.924, 162.270
   c04_06, spare_c04_06_g03, NAND3x1_ASAP7_75t_L, 103.626, 161.190
   c04_06, spare_c04_06_g04, NOR2x1_ASAP7_75t_L, 103.464, 162.000
   c04_06, spare_c04_06_g05, NOR3x1_ASAP7_75t_L, 103.734, 161.730
   c04_06, spare_c04_06_g06, AOI21x1_ASAP7_75t_L, 103.032, 162.000
   c04_06, spare_c04_06_g07, OAI21x1_ASAP7_75t_L, 102.762, 162.540
   c04_06, spare_c04_06_g08, AO22x1_ASAP7_75t_L, 103.680, 162.270
   c04_06, spare_c04_06_g09, OA22x2_ASAP7_75t_L, 104.004, 162.000
   c04_06, spare_c04_06_g10, XOR2x1_ASAP7_75t_L, 103.680, 162.540
   c04_06, spare_c04_06_g11, XNOR2x1_ASAP7_75t_L, 103.086, 161.730
   c04_06, spare_c04_06_g12, MAJx2_ASAP7_75t_L, 102.978, 161.460
   c04_06, spare_c04_06_tie, TIELOx1_ASAP7_75t_L, 103.464, 161.460
   c05_00, spare_c05_00_f0, SDFHx1_ASAP7_75t_L, 141.588, 12.690
   c05_00, spare_c05_00_f1, SDFHx1_ASAP7_75t_L, 141.642, 12.420
   c05_00, spare_c05_00_g00, INVx2_ASAP7_75t_L, 140.724, 12.690
   c05_00, spare_c05_00_g01, BUFx2_ASAP7_75t_L, 141.426, 12.960
   c05_00, spare_c05_00_g02, NAND2x1_ASAP7_75t_L, 140.994, 12.150
   c05_00, spare_c05_00_g03, NAND3x1_ASAP7_75t_L, 140.994, 12.420
   c05_00, spare_c05_00_g04, NOR2x1_ASAP7_75t_L, 140.562, 12.420
   c05_00, spare_c05_00_g05, NOR3x1_ASAP7_75t_L, 140.778, 11.610
   c05_00, spare_c05_00_g06, AOI21x1_ASAP7_75t_L, 140.562, 12.150
   c05_00, spare_c05_00_g07, OAI21x1_ASAP7_75t_L, 140.616, 11.880
   c05_00, spare_c05_00_g08, AO22x1_ASAP7_75t_L, 140.778, 12.960
   c05_00, spare_c05_00_g09, OA22x2_ASAP7_75t_L, 141.372, 11.610
   c05_00, spare_c05_00_g10, XOR2x1_ASAP7_75t_L, 141.588, 11.880
   c05_00, spare_c05_00_g11, XNOR2x1_ASAP7_75t_L, 140.940, 12.690
   c05_00, spare_c05_00_g12, MAJx2_ASAP7_75t_L, 141.048, 11.880
   c05_00, spare_c05_00_tie, TIELOx1_ASAP7_75t_L, 141.264, 12.960
   c05_01, spare_c05_01_f0, SDFHx1_ASAP7_75t_L, 141.480, 37.260
   c05_01, spare_c05_01_f1, SDFHx1_ASAP7_75t_L, 141.804, 36.990
   c05_01, spare_c05_01_g00, INVx2_ASAP7_75t_L, 141.642, 37.800
   c05_01, spare_c05_01_g01, BUFx2_ASAP7_75t_L, 140.724, 37.800
   c05_01, spare_c05_01_g02, NAND2x1_ASAP7_75t_L, 140.724, 36.720
   c05_01, spare_c05_01_g03, NAND3x1_ASAP7_75t_L, 141.480, 36.450
   c05_01, spare_c05_01_g04, NOR2x1_ASAP7_75t_L, 140.994, 37.530
   c05_01, spare_c05_01_g05, NOR3x1_ASAP7_75t_L, 141.156, 36.990
   c05_01, spare_c05_01_g06, AOI21x1_ASAP7_75t_L, 140.562, 36.450
   c05_01, spare_c05_01_g07, OAI21x1_ASAP7_75t_L, 140.724, 36.990
   c05_01, spare_c05_01_g08, AO22x1_ASAP7_75t_L, 140.994, 36.450
   c05_01, spare_c05_01_g09, OA22x2_ASAP7_75t_L, 140.940, 37.260
   c05_01, spare_c05_01_g10, XOR2x1_ASAP7_75t_L, 141.642, 37.530
   c05_01, spare_c05_01_g11, XNOR2x1_ASAP7_75t_L, 141.264, 36.720
   c05_01, spare_c05_01_g12, MAJx2_ASAP7_75t_L, 140.994, 37.800
   c05_01, spare_c05_01_tie, TIELOx1_ASAP7_75t_L, 141.480, 37.800
   c05_02, spare_c05_02_f0, SDFHx1_ASAP7_75t_L, 137.970, 62.100
   c05_02, spare_c05_02_f1, SDFHx1_ASAP7_75t_L, 138.024, 61.830
   c05_02, spare_c05_02_g00, INVx2_ASAP7_75t_L, 136.026, 62.370
   c05_02, spare_c05_02_g01, BUFx2_ASAP7_75t_L, 137.862, 62.910
   c05_02, spare_c05_02_g02, NAND2x1_ASAP7_75t_L, 137.322, 62.100
   c05_02, spare_c05_02_g03, NAND3x1_ASAP7_75t_L, 136.512, 62.910
   c05_02, spare_c05_02_g04, NOR2x1_ASAP7_75t_L, 137.646, 62.100
   c05_02, spare_c05_02_g05, NOR3x1_ASAP7_75t_L, 137.862, 62.370
   c05_02, spare_c05_02_g06, AOI21x1_ASAP7_75t_L, 136.890, 62.100
   c05_02, spare_c05_02_g07, OAI21x1_ASAP7_75t_L, 136.026, 62.640
   c05_02, spare_c05_02_g08, AO22x1_ASAP7_75t_L, 137.160, 61.830
   c05_02, spare_c05_02_g09, OA22x2_ASAP7_75t_L, 137.322, 62.640
   c05_02, spare_c05_02_g10, XOR2x1_ASAP7_75t_L, 137.214, 62.910
   c05_02, spare_c05_02_g11, XNOR2x1_ASAP7_75t_L, 137.916, 62.640
   c05_02, spare_c05_02_g12, MAJx2_ASAP7_75t_L, 136.998, 62.370
   c05_02, spare_c05_02_tie, TIELOx1_ASAP7_75t_L, 137.106, 62.640
   c05_03, spare_c05_03_f0, SDFHx1_ASAP7_75t_L, 139.266, 86.940
   c05_03, spare_c05_03_f1, SDFHx1_ASAP7_75t_L, 137.916, 86.940
   c05_03, spare_c05_03_g00, INVx2_ASAP7_75t_L, 136.836, 87.210
   c05_03, spare_c05_03_g01, BUFx2_ASAP7_75t_L, 136.566, 87.210
   c05_03, spare_c05_03_g02, NAND2x1_ASAP7_75t_L, 137.052, 86.940
   c05_03, spare_c05_03_g03, NAND3x1_ASAP7_75t_L, 137.160, 86.670
   c05_03, spare_c05_03_g04, NOR2x1_ASAP7_75t_L, 136.350, 86.670
   c05_03, spare_c05_03_g05, NOR3x1_ASAP7_75t_L, 137.106, 87.210
   c05_03, spare_c05_03_g06, AOI21x1_ASAP7_75t_L, 136.512, 86.400
   c05_03, spare_c05_03_g07, OAI21x1_ASAP7_75t_L, 136.620, 86.940
   c05_03, spare_c05_03_g08, AO22x1_ASAP7_75t_L, 137.376, 86.940
   c05_03, spare_c05_03_g09, OA22x2_ASAP7_75t_L, 138.510, 87.210
   c05_03, spare_c05_03_g10, XOR2x1_ASAP7_75t_L, 137.700, 87.210
   c05_03, spare_c05_03_g11, XNOR2x1_ASAP7_75t_L, 137.754, 86.670
   c05_03, spare_c05_03_g12, MAJx2_ASAP7_75t_L, 136.674, 86.670
   c05_03, spare_c05_03_tie, TIELOx1_ASAP7_75t_L, 136.458, 86.940
   c05_04, spare_c05_04_f0, SDFHx1_ASAP7_75t_L, 137.376, 112.860
   c05_04, spare_c05_04_f1, SDFHx1_ASAP7_75t_L, 137.808, 112.590
   c05_04, spare_c05_04_g00, INVx2_ASAP7_75t_L, 136.836, 112.590
   c05_04, spare_c05_04_g01, BUFx2_ASAP7_75t_L, 136.944, 112.320
   c05_04, spare_c05_04_g02, NAND2x1_ASAP7_75t_L, 136.512, 112.590
   c05_04, spare_c05_04_g03, NAND3x1_ASAP7_75t_L, 137.538, 112.320
   c05_04, spare_c05_04_g04, NOR2x1_ASAP7_75t_L, 137.214, 112.320
   c05_04, spare_c05_04_g05, NOR3x1_ASAP7_75t_L, 136.836, 111.240
   c05_04, spare_c05_04_g06, AOI21x1_ASAP7_75t_L, 137.106, 112.590
   c05_04, spare_c05_04_g07, OAI21x1_ASAP7_75t_L, 136.404, 111.240
   c05_04, spare_c05_04_g08, AO22x1_ASAP7_75t_L, 136.404, 111.780
   c05_04, spare_c05_04_g09, OA22x2_ASAP7_75t_L, 137.052, 112.050
   c05_04, spare_c05_04_g10, XOR2x1_ASAP7_75t_L, 136.188, 112.320
   c05_04, spare_c05_04_g11, XNOR2x1_ASAP7_75t_L, 137.430, 111.240
   c05_04, spare_c05_04_g12, MAJx2_ASAP7_75t_L, 137.106, 113.130
   c05_04, spare_c05_04_tie, TIELOx1_ASAP7_75t_L, 137.538, 112.590
   c05_05, spare_c05_05_f0, SDFHx1_ASAP7_75t_L, 142.074, 137.160
   c05_05, spare_c05_05_f1, SDFHx1_ASAP7_75t_L, 142.452, 136.890
   c05_05, spare_c05_05_g00, INVx2_ASAP7_75t_L, 141.480, 137.430
   c05_05, spare_c05_05_g01, BUFx2_ASAP7_75t_L, 141.588, 136.890
   c05_05, spare_c05_05_g02, NAND2x1_ASAP7_75t_L, 141.156, 137.430
   c05_05, spare_c05_05_g03, NAND3x1_ASAP7_75t_L, 142.020, 137.700
   c05_05, spare_c05_05_g04, NOR2x1_ASAP7_75t_L, 141.858, 137.430
   c05_05, spare_c05_05_g05, NOR3x1_ASAP7_75t_L, 141.858, 136.890
   c05_05, spare_c05_05_g06, AOI21x1_ASAP7_75t_L, 140.562, 137.430
   c05_05, spare_c05_05_g07, OAI21x1_ASAP7_75t_L, 140.616, 136.890
   c05_05, spare_c05_05_g08, AO22x1_ASAP7_75t_L, 140.724, 137.700
   c05_05, spare_c05_05_g09, OA22x2_ASAP7_75t_L, 140.616, 137.160
   c05_05, spare_c05_05_g10, XOR2x1_ASAP7_75t_L, 141.156, 137.160
   c05_05, spare_c05_05_g11, XNOR2x1_ASAP7_75t_L, 142.290, 137.430
   c05_05, spare_c05_05_g12, MAJx2_ASAP7_75t_L, 141.102, 136.890
   c05_05, spare_c05_05_tie, TIELOx1_ASAP7_75t_L, 140.994, 137.430
   c05_06, spare_c05_06_f0, SDFHx1_ASAP7_75t_L, 142.074, 162.000
   c05_06, spare_c05_06_f1, SDFHx1_ASAP7_75t_L, 141.588, 162.270
   c05_06, spare_c05_06_g00, INVx2_ASAP7_75t_L, 142.128, 161.190
   c05_06, spare_c05_06_g01, BUFx2_ASAP7_75t_L, 142.344, 161.190
   c05_06, spare_c05_06_g02, NAND2x1_ASAP7_75t_L, 141.642, 161.190
   c05_06, spare_c05_06_g03, NAND3x1_ASAP7_75t_L, 141.480, 162.000
   c05_06, spare_c05_06_g04, NOR2x1_ASAP7_75t_L, 141.264, 162.270
   c05_06, spare_c05_06_g05, NOR3x1_ASAP7_75t_L, 141.156, 161.460
   c05_06, spare_c05_06_g06, AOI21x1_ASAP7_75t_L, 140.562, 162.000
   c05_06, spare_c05_06_g07, OAI21x1_ASAP7_75t_L, 140.562, 161.730
   c05_06, spare_c05_06_g08, AO22x1_ASAP7_75t_L, 141.156, 161.190
   c05_06, spare_c05_06_g09, OA22x2_ASAP7_75t_L, 140.562, 161.190
   c05_06, spare_c05_06_g10, XOR2x1_ASAP7_75t_L, 140.616, 162.270
   c05_06, spare_c05_06_g11, XNOR2x1_ASAP7_75t_L, 141.858, 161.460
   c05_06, spare_c05_06_g12, MAJx2_ASAP7_75t_L, 140.994, 162.000
   c05_06, spare_c05_06_tie, TIELOx1_ASAP7_75t_L, 142.506, 161.460
   c06_00, spare_c06_00_f0, SDFHx1_ASAP7_75t_L, 152.226, 12.690
   c06_00, spare_c06_00_f1, SDFHx1_ASAP7_75t_L, 152.226, 12.420
   c06_00, spare_c06_00_g00, INVx2_ASAP7_75t_L, 153.900, 12.960
   c06_00, spare_c06_00_g01, BUFx2_ASAP7_75t_L, 154.116, 12.960
   c06_00, spare_c06_00_g02, NAND2x1_ASAP7_75t_L, 152.550, 13.230
   c06_00, spare_c06_00_g03, NAND3x1_ASAP7_75t_L, 152.820, 11.610
   c06_00, spare_c06_00_g04, NOR2x1_ASAP7_75t_L, 152.712, 12.150
   c06_00, spare_c06_00_g05, NOR3x1_ASAP7_75t_L, 153.468, 13.500
   c06_00, spare_c06_00_g06, AOI21x1_ASAP7_75t_L, 153.036, 13.500
   c06_00, spare_c06_00_g07, OAI21x1_ASAP7_75t_L, 153.954, 11.340
   c06_00, spare_c06_00_g08, AO22x1_ASAP7_75t_L, 153.414, 12.960
   c06_00, spare_c06_00_g09, OA22x2_ASAP7_75t_L, 152.496, 11.340
   c06_00, spare_c06_00_g10, XOR2x1_ASAP7_75t_L, 153.576, 12.690
   c06_00, spare_c06_00_g11, XNOR2x1_ASAP7_75t_L, 153.630, 11.610
   c06_00, spare_c06_00_g12, MAJx2_ASAP7_75t_L, 153.900, 11.880
   c06_00, spare_c06_00_tie, TIELOx1_ASAP7_75t_L, 153.684, 12.420
   c06_01, spare_c06_01_f0, SDFHx1_ASAP7_75t_L, 152.388, 37.260
   c06_01, spare_c06_01_f1, SDFHx1_ASAP7_75t_L, 152.982, 37.530
   c06_01, spare_c06_01_g00, INVx2_ASAP7_75t_L, 151.956, 37.260
   c06_01, spare_c06_01_g01, BUFx2_ASAP7_75t_L, 151.848, 37.800
   c06_01, spare_c06_01_g02, NAND2x1_ASAP7_75t_L, 152.496, 37.530
   c06_01, spare_c06_01_g03, NAND3x1_ASAP7_75t_L, 153.468, 36.450
   c06_01, spare_c06_01_g04, NOR2x1_ASAP7_75t_L, 153.630, 36.720
   c06_01, spare_c06_01_g05, NOR3x1_ASAP7_75t_L, 153.522, 36.180
   c06_01, spare_c06_01_g06, AOI21x1_ASAP7_75t_L, 152.604, 36.450
   c06_01, spare_c06_01_g07, OAI21x1_ASAP7_75t_L, 152.172, 37.800
   c06_01, spare_c06_01_g08, AO22x1_ASAP7_75t_L, 153.738, 37.260
   c06_01, spare_c06_01_g09, OA22x2_ASAP7_75t_L, 153.036, 36.720
   c06_01, spare_c06_01_g10, XOR2x1_ASAP7_75t_L, 152.388, 36.720
   c06_01, spare_c06_01_g11, XNOR2x1_ASAP7_75t_L, 152.604, 37.800
   c06_01, spare_c06_01_g12, MAJx2_ASAP7_75t_L, 152.010, 37.530
   c06_01, spare_c06_01_tie, TIELOx1_ASAP7_75t_L, 152.172, 37.260
   c06_02, spare_c06_02_f0, SDFHx1_ASAP7_75t_L, 162.702, 62.370
   c06_02, spare_c06_02_f1, SDFHx1_ASAP7_75t_L, 162.000, 61.290
   c06_02, spare_c06_02_g00, INVx2_ASAP7_75t_L, 161.406, 62.640
   c06_02, spare_c06_02_g01, BUFx2_ASAP7_75t_L, 160.704, 62.100
   c06_02, spare_c06_02_g02, NAND2x1_ASAP7_75t_L, 160.974, 62.100
   c06_02, spare_c06_02_g03, NAND3x1_ASAP7_75t_L, 161.946, 62.370
   c06_02, spare_c06_02_g04, NOR2x1_ASAP7_75t_L, 160.920, 62.640
   c06_02, spare_c06_02_g05, NOR3x1_ASAP7_75t_L, 160.758, 62.370
   c06_02, spare_c06_02_g06, AOI21x1_ASAP7_75t_L, 161.352, 62.370
   c06_02, spare_c06_02_g07, OAI21x1_ASAP7_75t_L, 162.108, 62.640
   c06_02, spare_c06_02_g08, AO22x1_ASAP7_75t_L, 161.622, 62.640
   c06_02, spare_c06_02_g09, OA22x2_ASAP7_75t_L, 161.838, 62.100
   c06_02, spare_c06_02_g10, XOR2x1_ASAP7_75t_L, 161.568, 61.830
   c06_02, spare_c06_02_g11, XNOR2x1_ASAP7_75t_L, 162.540, 62.640
   c06_02, spare_c06_02_g12, MAJx2_ASAP7_75t_L, 161.352, 62.100
   c06_02, spare_c06_02_tie, TIELOx1_ASAP7_75t_L, 161.244, 62.640
   c06_03, spare_c06_03_f0, SDFHx1_ASAP7_75t_L, 162.432, 86.670
   c06_03, spare_c06_03_f1, SDFHx1_ASAP7_75t_L, 163.512, 86.940
   c06_03, spare_c06_03_g00, INVx2_ASAP7_75t_L, 160.920, 86.400
   c06_03, spare_c06_03_g01, BUFx2_ASAP7_75t_L, 160.920, 86.670
   c06_03, spare_c06_03_g02, NAND2x1_ASAP7_75t_L, 161.784, 86.400
   c06_03, spare_c06_03_g03, NAND3x1_ASAP7_75t_L, 162.918, 88.020
   c06_03, spare_c06_03_g04, NOR2x1_ASAP7_75t_L, 161.190, 86.670
   c06_03, spare_c06_03_g05, NOR3x1_ASAP7_75t_L, 162.162, 86.940
   c06_03, spare_c06_03_g06, AOI21x1_ASAP7_75t_L, 161.892, 86.670
   c06_03, spare_c06_03_g07, OAI21x1_ASAP7_75t_L, 161.568, 87.210
   c06_03, spare_c06_03_g08, AO22x1_ASAP7_75t_L, 161.298, 86.400
   c06_03, spare_c06_03_g09, OA22x2_ASAP7_75t_L, 162.000, 87.210
   c06_03, spare_c06_03_g10, XOR2x1_ASAP7_75t_L, 162.594, 87.210
   c06_03, spare_c06_03_g11, XNOR2x1_ASAP7_75t_L, 162.108, 86.400
   c06_03, spare_c06_03_g12, MAJx2_ASAP7_75t_L, 160.974, 87.210
   c06_03, spare_c06_03_tie, TIELOx1_ASAP7_75t_L, 161.136, 86.400
   c06_04, spare_c06_04_f0, SDFHx1_ASAP7_75t_L, 162.972, 112.320
   c06_04, spare_c06_04_f1, SDFHx1_ASAP7_75t_L, 162.864, 112.860
   c06_04, spare_c06_04_g00, INVx2_ASAP7_75t_L, 161.136, 112.320
   c06_04, spare_c06_04_g01, BUFx2_ASAP7_75t_L, 161.136, 112.590
   c06_04, spare_c06_04_g02, NAND2x1_ASAP7_75t_L, 161.892, 112.590
   c06_04, spare_c06_04_g03, NAND3x1_ASAP7_75t_L, 161.244, 112.860
   c06_04, spare_c06_04_g04, NOR2x1_ASAP7_75t_L, 161.406, 112.320
   c06_04, spare_c06_04_g05, NOR3x1_ASAP7_75t_L, 162.648, 112.050
   c06_04, spare_c06_04_g06, AOI21x1_ASAP7_75t_L, 162.216, 112.590
   c06_04, spare_c06_04_g07, OAI21x1_ASAP7_75t_L, 161.514, 113.130
   c06_04, spare_c06_04_g08, AO22x1_ASAP7_75t_L, 161.784, 112.320
   c06_04, spare_c06_04_g09, OA22x2_ASAP7_75t_L, 161.568, 112.050
   c06_04, spare_c06_04_g10, XOR2x1_ASAP7_75t_L, 162.324, 112.320
   c06_04, spare_c06_04_g11, XNOR2x1_ASAP7_75t_L, 162.216, 112.860
   c06_04, spare_c06_04_g12, MAJx2_ASAP7_75t_L, 161.406, 112.590
   c06_04, spare_c06_04_tie, TIELOx1_ASAP7_75t_L, 161.946, 112.860
   c06_05, spare_c06_05_f0, SDFHx1_ASAP7_75t_L, 151.686, 136.890
   c06_05, spare_c06_05_f1, SDFHx1_ASAP7_75t_L, 152.226, 137.160
   c06_05, spare_c06_05_g00, INVx2_ASAP7_75t_L, 152.820, 137.700
   c06_05, spare_c06_05_g01, BUFx2_ASAP7_75t_L, 152.388, 137.430
   c06_05, spare_c06_05_g02, NAND2x1_ASAP7_75t_L, 153.198, 137.700
   c06_05, spare_c06_05_g03, NAND3x1_ASAP7_75t_L, 153.792, 137.970
   c06_05, spare_c06_05_g04, NOR2x1_ASAP7_75t_L, 154.062, 136.620
   c06_05, spare_c06_05_g05, NOR3x1_ASAP7_75t_L, 153.522, 137.700
   c06_05, spare_c06_05_g06, AOI21x1_ASAP7_75t_L, 153.090, 136.350
   c06_05, spare_c06_05_g07, OAI21x1_ASAP7_75t_L, 153.684, 137.160
   c06_05, spare_c06_05_g08, AO22x1_ASAP7_75t_L, 153.900, 138.510
   c06_05, spare_c06_05_g09, OA22x2_ASAP7_75t_L, 153.414, 136.620
   c06_05, spare_c06_05_g10, XOR2x1_ASAP7_75t_L, 153.738, 138.240
   c06_05, spare_c06_05_g11, XNOR2x1_ASAP7_75t_L, 153.738, 137.430
   c06_05, spare_c06_05_g12, MAJx2_ASAP7_75t_L, 153.252, 138.240
   c06_05, spare_c06_05_tie, TIELOx1_ASAP7_75t_L, 153.036, 137.700
   c06_06, spare_c06_06_f0, SDFHx1_ASAP7_75t_L, 152.982, 162.000
   c06_06, spare_c06_06_f1, SDFHx1_ASAP7_75t_L, 153.036, 160.920
   c06_06, spare_c06_06_g00, INVx2_ASAP7_75t_L, 152.982, 161.730
   c06_06, spare_c06_06_g01, BUFx2_ASAP7_75t_L, 152.766, 162.270
   c06_06, spare_c06_06_g02, NAND2x1_ASAP7_75t_L, 153.036, 162.270
   c06_06, spare_c06_06_g03, NAND3x1_ASAP7_75t_L, 153.522, 162.540
   c06_06, spare_c06_06_g04, NOR2x1_ASAP7_75t_L, 153.198, 161.460
   c06_06, spare_c06_06_g05, NOR3x1_ASAP7_75t_L, 153.522, 161.460
   c06_06, spare_c06_06_g06, AOI21x1_ASAP7_75t_L, 153.198, 161.730
   c06_06, spare_c06_06_g07, OAI21x1_ASAP7_75t_L, 153.630, 161.730
   c06_06, spare_c06_06_g08, AO22x1_ASAP7_75t_L, 153.468, 162.810
   c06_06, spare_c06_06_g09, OA22x2_ASAP7_75t_L, 153.360, 162.270
   c06_06, spare_c06_06_g10, XOR2x1_ASAP7_75t_L, 152.766, 162.540
   c06_06, spare_c06_06_g11, XNOR2x1_ASAP7_75t_L, 153.684, 161.190
   c06_06, spare_c06_06_g12, MAJx2_ASAP7_75t_L, 153.144, 161.190
   c06_06, spare_c06_06_tie, TIELOx1_ASAP7_75t_L, 153.900, 162.270
   c07_00, spare_c07_00_f0, SDFHx1_ASAP7_75t_L, 187.920, 12.420
   c07_00, spare_c07_00_f1, SDFHx1_ASAP7_75t_L, 187.650, 12.150
   c07_00, spare_c07_00_g00, INVx2_ASAP7_75t_L, 186.516, 12.420
   c07_00, spare_c07_00_g01, BUFx2_ASAP7_75t_L, 186.138, 11.880
   c07_00, spare_c07_00_g02, NAND2x1_ASAP7_75t_L, 186.408, 11.880
   c07_00, spare_c07_00_g03, NAND3x1_ASAP7_75t_L, 187.326, 11.880
   c07_00, spare_c07_00_g04, NOR2x1_ASAP7_75t_L, 186.192, 12.420
   c07_00, spare_c07_00_g05, NOR3x1_ASAP7_75t_L, 187.974, 12.690
   c07_00, spare_c07_00_g06, AOI21x1_ASAP7_75t_L, 186.894, 11.880
   c07_00, spare_c07_00_g07, OAI21x1_ASAP7_75t_L, 186.732, 12.150
   c07_00, spare_c07_00_g08, AO22x1_ASAP7_75t_L, 186.678, 12.690
   c07_00, spare_c07_00_g09, OA22x2_ASAP7_75t_L, 186.084, 12.690
   c07_00, spare_c07_00_g10, XOR2x1_ASAP7_75t_L, 187.272, 12.420
   c07_00, spare_c07_00_g11, XNOR2x1_ASAP7_75t_L, 187.920, 11.880
   c07_00, spare_c07_00_g12, MAJx2_ASAP7_75t_L, 187.164, 12.150
   c07_00, spare_c07_00_tie, TIELOx1_ASAP7_75t_L, 186.732, 11.880
   c07_01, spare_c07_01_f0, SDFHx1_ASAP7_75t_L, 189.054, 37.530
   c07_01, spare_c07_01_f1, SDFHx1_ASAP7_75t_L, 189.702, 37.260
   c07_01, spare_c07_01_g00, INVx2_ASAP7_75t_L, 186.030, 37.530
   c07_01, spare_c07_01_g01, BUFx2_ASAP7_75t_L, 186.840, 36.990
   c07_01, spare_c07_01_g02, NAND2x1_ASAP7_75t_L, 186.516, 36.990
   c07_01, spare_c07_01_g03, NAND3x1_ASAP7_75t_L, 186.408, 37.530
   c07_01, spare_c07_01_g04, NOR2x1_ASAP7_75t_L, 186.192, 36.990
   c07_01, spare_c07_01_g05, NOR3x1_ASAP7_75t_L, 187.650, 37.260
   c07_01, spare_c07_01_g06, AOI21x1_ASAP7_75t_L, 186.300, 37.800
   c07_01, spare_c07_01_g07, OAI21x1_ASAP7_75t_L, 186.948, 37.260
   c07_01, spare_c07_01_g08, AO22x1_ASAP7_75t_L, 187.218, 36.990
   c07_01, spare_c07_01_g09, OA22x2_ASAP7_75t_L, 186.570, 36.450
   c07_01, spare_c07_01_g10, XOR2x1_ASAP7_75t_L, 186.462, 36.720
   c07_01, spare_c07_01_g11, XNOR2x1_ASAP7_75t_L, 186.192, 37.260
   c07_01, spare_c07_01_g12, MAJx2_ASAP7_75t_L, 187.002, 37.530
   c07_01, spare_c07_01_tie, TIELOx1_ASAP7_75t_L, 186.246, 37.530
   c07_02, spare_c07_02_f0, SDFHx1_ASAP7_75t_L, 187.326, 62.910
   c07_02, spare_c07_02_f1, SDFHx1_ASAP7_75t_L, 188.082, 62.370
   c07_02, spare_c07_02_g00, INVx2_ASAP7_75t_L, 186.678, 62.370
   c07_02, spare_c07_02_g01, BUFx2_ASAP7_75t_L, 186.786, 62.640
   c07_02, spare_c07_02_g02, NAND2x1_ASAP7_75t_L, 186.462, 62.100
   c07_02, spare_c07_02_g03, NAND3x1_ASAP7_75t_L, 186.462, 61.830
   c07_02, spare_c07_02_g04, NOR2x1_ASAP7_75t_L, 186.138, 62.100
   c07_02, spare_c07_02_g05, NOR3x1_ASAP7_75t_L, 187.056, 61.830
   c07_02, spare_c07_02_g06, AOI21x1_ASAP7_75t_L, 186.138, 62.370
   c07_02, spare_c07_02_g07, OAI21x1_ASAP7_75t_L, 186.030, 61.830
   c07_02, spare_c07_02_g08, AO22x1_ASAP7_75t_L, 187.218, 62.640
   c07_02, spare_c07_02_g09, OA22x2_ASAP7_75t_L, 186.894, 62.370
   c07_02, spare_c07_02_g10, XOR2x1_ASAP7_75t_L, 187.056, 62.100
   c07_02, spare_c07_02_g11, XNOR2x1_ASAP7_75t_L, 187.434, 62.370
   c07_02, spare_c07_02_g12, MAJx2_ASAP7_75t_L, 186.030, 62.640
   c07_02, spare_c07_02_tie, TIELOx1_ASAP7_75t_L, 187.056, 62.640
   c07_03, spare_c07_03_f0, SDFHx1_ASAP7_75t_L, 187.272, 86.670
   c07_03, spare_c07_03_f1, SDFHx1_ASAP7_75t_L, 187.704, 86.940
   c07_03, spare_c07_03_g00, INVx2_ASAP7_75t_L, 187.110, 87.210
   c07_03, spare_c07_03_g01, BUFx2_ASAP7_75t_L, 186.030, 86.940
   c07_03, spare_c07_03_g02, NAND2x1_ASAP7_75t_L, 186.516, 86.670
   c07_03, spare_c07_03_g03, NAND3x1_ASAP7_75t_L, 187.326, 87.210
   c07_03, spare_c07_03_g04, NOR2x1_ASAP7_75t_L, 186.732, 86.940
   c07_03, spare_c07_03_g05, NOR3x1_ASAP7_75t_L, 186.516, 87.210
   c07_03, spare_c07_03_g06, AOI21x1_ASAP7_75t_L, 186.084, 87.210
   c07_03, spare_c07_03_g07, OAI21x1_ASAP7_75t_L, 186.300, 86.940
   c07_03, spare_c07_03_g08, AO22x1_ASAP7_75t_L, 186.678, 87.480
   c07_03, spare_c07_03_g09, OA22x2_ASAP7_75t_L, 187.596, 88.290
   c07_03, spare_c07_03_g10, XOR2x1_ASAP7_75t_L, 187.542, 87.750
   c07_03, spare_c07_03_g11, XNOR2x1_ASAP7_75t_L, 187.488, 87.480
   c07_03, spare_c07_03_g12, MAJx2_ASAP7_75t_L, 187.002, 88.290
   c07_03, spare_c07_03_tie, TIELOx1_ASAP7_75t_L, 187.164, 87.480
   c07_04, spare_c07_04_f0, SDFHx1_ASAP7_75t_L, 187.758, 111.780
   c07_04, spare_c07_04_f1, SDFHx2_ASAP7_75t_L, 187.974, 112.320
   c07_04, spare_c07_04_g00, INVx2_ASAP7_75t_L, 186.948, 111.780
   c07_04, spare_c07_04_g01, BUFx2_ASAP7_75t_L, 186.570, 112.050
   c07_04, spare_c07_04_g02, NAND2x1_ASAP7_75t_L, 186.138, 111.780
   c07_04, spare_c07_04_g03, NAND3x1_ASAP7_75t_L, 187.272, 112.590
   c07_04, spare_c07_04_g04, NOR2x1_ASAP7_75t_L, 185.976, 112.590
   c07_04, spare_c07_04_g05, NOR3x1_ASAP7_75t_L, 187.164, 111.780
   c07_04, spare_c07_04_g06, AOI21x1_ASAP7_75t_L, 186.516, 111.780
   c07_04, spare_c07_04_g07, OAI21x1_ASAP7_75t_L, 186.246, 112.320
   c07_04, spare_c07_04_g08, AO22x1_ASAP7_75t_L, 186.786, 112.590
   c07_04, spare_c07_04_g09, OA22x2_ASAP7_75t_L, 186.786, 112.320
   c07_04, spare_c07_04_g10, XOR2x1_ASAP7_75t_L, 187.596, 112.050
   c07_04, spare_c07_04_g11, XNOR2x1_ASAP7_75t_L, 187.326, 112.320
   c07_04, spare_c07_04_g12, MAJx2_ASAP7_75t_L, 186.084, 112.050
   c07_04, spare_c07_04_tie, TIELOx1_ASAP7_75t_L, 186.624, 112.590
   c07_05, spare_c07_05_f0, SDFHx1_ASAP7_75t_L, 187.380, 137.700
   c07_05, spare_c07_05_f1, SDFHx1_ASAP7_75t_L, 186.894, 137.430
   c07_05, spare_c07_05_g00, INVx2_ASAP7_75t_L, 187.164, 137.700
   c07_05, spare_c07_05_g01, BUFx2_ASAP7_75t_L, 186.300, 137.160
   c07_05, spare_c07_05_g02, NAND2x1_ASAP7_75t_L, 186.678, 136.890
   c07_05, spare_c07_05_g03, NAND3x1_ASAP7_75t_L, 188.028, 137.970
   c07_05, spare_c07_05_g04, NOR2x1_ASAP7_75t_L, 186.840, 137.700
   c07_05, spare_c07_05_g05, NOR3x1_ASAP7_75t_L, 188.028, 137.160
   c07_05, spare_c07_05_g06, AOI21x1_ASAP7_75t_L, 186.030, 137.430
   c07_05, spare_c07_05_g07, OAI21x1_ASAP7_75t_L, 186.678, 137.970
   c07_05, spare_c07_05_g08, AO22x1_ASAP7_75t_L, 187.110, 137.970
   c07_05, spare_c07_05_g09, OA22x2_ASAP7_75t_L, 187.002, 136.890
   c07_05, spare_c07_05_g10, XOR2x1_ASAP7_75t_L, 187.380, 137.160
   c07_05, spare_c07_05_g11, XNOR2x1_ASAP7_75t_L, 186.678, 137.160
   c07_05, spare_c07_05_g12, MAJx2_ASAP7_75t_L, 186.030, 137.970
   c07_05, spare_c07_05_tie, TIELOx1_ASAP7_75t_L, 186.516, 137.970
   c07_06, spare_c07_06_f0, SDFHx1_ASAP7_75t_L, 187.812, 162.270
   c07_06, spare_c07_06_f1, SDFHx1_ASAP7_75t_L, 187.380, 162.000
   c07_06, spare_c07_06_g00, INVx2_ASAP7_75t_L, 187.164, 162.000
   c07_06, spare_c07_06_g01, BUFx2_ASAP7_75t_L, 186.516, 162.000
   c07_06, spare_c07_06_g02, NAND2x1_ASAP7_75t_L, 186.300, 161.730
   c07_06, spare_c07_06_g03, NAND3x1_ASAP7_75t_L, 187.272, 162.540
   c07_06, spare_c07_06_g04, NOR2x1_ASAP7_75t_L, 186.192, 162.000
   c07_06, spare_c07_06_g05, NOR3x1_ASAP7_75t_L, 187.110, 161.730
   c07_06, spare_c07_06_g06, AOI21x1_ASAP7_75t_L, 186.192, 162.540
   c07_06, spare_c07_06_g07, OAI21x1_ASAP7_75t_L, 185.760, 162.000
   c07_06, spare_c07_06_g08, AO22x1_ASAP7_75t_L, 186.030, 162.270
   c07_06, spare_c07_06_g09, OA22x2_ASAP7_75t_L, 187.164, 162.270
   c07_06, spare_c07_06_g10, XOR2x1_ASAP7_75t_L, 187.920, 162.540
   c07_06, spare_c07_06_g11, XNOR2x1_ASAP7_75t_L, 186.516, 162.270
   c07_06, spare_c07_06_g12, MAJx2_ASAP7_75t_L, 186.624, 161.730
   c07_06, spare_c07_06_tie, TIELOx1_ASAP7_75t_L, 186.786, 162.000
   c08_00, spare_c08_00_f0, SDFHx1_ASAP7_75t_L, 222.912, 12.150
   c08_00, spare_c08_00_f1, SDFHx1_ASAP7_75t_L, 222.912, 12.960
   c08_00, spare_c08_00_g00, INVx2_ASAP7_75t_L, 202.662, 11.610
   c08_00, spare_c08_00_g01, BUFx2_ASAP7_75t_L, 203.094, 12.690
   c08_00, spare_c08_00_g02, NAND2x1_ASAP7_75t_L, 202.770, 12.960
   c08_00, spare_c08_00_g03, NAND3x1_ASAP7_75t_L, 203.202, 11.610
   c08_00, spare_c08_00_g04, NOR2x1_ASAP7_75t_L, 202.878, 11.610
   c08_00, spare_c08_00_g05, NOR3x1_ASAP7_75t_L, 202.392, 13.230
   c08_00, spare_c08_00_g06, AOI21x1_ASAP7_75t_L, 202.662, 12.690
   c08_00, spare_c08_00_g07, OAI21x1_ASAP7_75t_L, 203.202, 11.880
   c08_00, spare_c08_00_g08, AO22x1_ASAP7_75t_L, 202.824, 12.420
   c08_00, spare_c08_00_g09, OA22x2_ASAP7_75t_L, 203.094, 12.960
   c08_00, spare_c08_00_g10, XOR2x1_ASAP7_75t_L, 203.148, 11.340
   c08_00, spare_c08_00_g11, XNOR2x1_ASAP7_75t_L, 202.824, 12.150
   c08_00, spare_c08_00_g12, MAJx2_ASAP7_75t_L, 203.148, 13.230
   c08_00, spare_c08_00_tie, TIELOx1_ASAP7_75t_L, 202.986, 13.230
   c08_01, spare_c08_01_f0, SDFHx1_ASAP7_75t_L, 222.912, 37.260
   c08_01, spare_c08_01_f1, SDFHx1_ASAP7_75t_L, 222.912, 36.990
   c08_01, spare_c08_01_g00, INVx2_ASAP7_75t_L, 202.878, 36.990
   c08_01, spare_c08_01_g01, BUFx2_ASAP7_75t_L, 202.932, 37.530
   c08_01, spare_c08_01_g02, NAND2x1_ASAP7_75t_L, 202.446, 36.990
   c08_01, spare_c08_01_g03, NAND3x1_ASAP7_75t_L, 203.202, 36.720
   c08_01, spare_c08_01_g04, NOR2x1_ASAP7_75t_L, 202.878, 37.260
   c08_01, spare_c08_01_g05, NOR3x1_ASAP7_75t_L, 203.202, 37.530
   c08_01, spare_c08_01_g06, AOI21x1_ASAP7_75t_L, 202.176, 37.260
   c08_01, spare_c08_01_g07, OAI21x1_ASAP7_75t_L, 202.230, 36.720
   c08_01, spare_c08_01_g08, AO22x1_ASAP7_75t_L, 203.310, 37.260
   c08_01, spare_c08_01_g09, OA22x2_ASAP7_75t_L, 203.094, 37.800
   c08_01, spare_c08_01_g10, XOR2x1_ASAP7_75t_L, 202.392, 37.800
   c08_01, spare_c08_01_g11, XNOR2x1_ASAP7_75t_L, 203.094, 36.990
   c08_01, spare_c08_01_g12, MAJx2_ASAP7_75t_L, 202.716, 36.720
   c08_01, spare_c08_01_tie, TIELOx1_ASAP7_75t_L, 202.716, 37.260
   c08_02, spare_c08_02_f0, SDFHx1_ASAP7_75t_L, 212.868, 62.100
   c08_02, spare_c08_02_f1, SDFHx1_ASAP7_75t_L, 212.868, 62.370
   c08_02, spare_c08_02_g00, INVx2_ASAP7_75t_L, 212.004, 62.910
   c08_02, spare_c08_02_g01, BUFx2_ASAP7_75t_L, 211.356, 62.910
   c08_02, spare_c08_02_g02, NAND2x1_ASAP7_75t_L, 211.680, 62.910
   c08_02, spare_c08_02_g03, NAND3x1_ASAP7_75t_L, 212.706, 62.910
   c08_02, spare_c08_02_g04, NOR2x1_ASAP7_75t_L, 211.518, 62.100
   c08_02, spare_c08_02_g05, NOR3x1_ASAP7_75t_L, 212.274, 62.640
   c08_02, spare_c08_02_g06, AOI21x1_ASAP7_75t_L, 211.356, 62.370
   c08_02, spare_c08_02_g07, OAI21x1_ASAP7_75t_L, 211.788, 62.370
   c08_02, spare_c08_02_g08, AO22x1_ASAP7_75t_L, 211.572, 62.640
   c08_02, spare_c08_02_g09, OA22x2_ASAP7_75t_L, 212.220, 62.370
   c08_02, spare_c08_02_g10, XOR2x1_ASAP7_75t_L, 212.058, 62.100
   c08_02, spare_c08_02_g11, XNOR2x1_ASAP7_75t_L, 212.868, 62.640
   c08_02, spare_c08_02_g12, MAJx2_ASAP7_75t_L, 212.220, 62.910
   c08_02, spare_c08_02_tie, TIELOx1_ASAP7_75t_L, 212.112, 62.640
   c08_03, spare_c08_03_f0, SDFHx1_ASAP7_75t_L, 212.112, 83.700
   c08_03, spare_c08_03_f1, SDFHx1_ASAP7_75t_L, 212.220, 83.970
   c08_03, spare_c08_03_g00, INVx2_ASAP7_75t_L, 211.950, 84.240
   c08_03, spare_c08_03_g01, BUFx2_ASAP7_75t_L, 211.896, 84.510
   c08_03, spare_c08_03_g02, NAND2x1_ASAP7_75t_L, 212.166, 84.510
   c08_03, spare_c08_03_g03, NAND3x1_ASAP7_75t_L, 212.274, 84.780
   c08_03, spare_c08_03_g04, NOR2x1_ASAP7_75t_L, 212.490, 84.510
   c08_03, spare_c08_03_g05, NOR3x1_ASAP7_75t_L, 212.868, 84.780
   c08_03, spare_c08_03_g06, AOI21x1_ASAP7_75t_L, 211.302, 83.970
   c08_03, spare_c08_03_g07, OAI21x1_ASAP7_75t_L, 211.626, 84.780
   c08_03, spare_c08_03_g08, AO22x1_ASAP7_75t_L, 211.734, 83.970
   c08_03, spare_c08_03_g09, OA22x2_ASAP7_75t_L, 212.328, 84.240
   c08_03, spare_c08_03_g10, XOR2x1_ASAP7_75t_L, 211.410, 83.700
   c08_03, spare_c08_03_g11, XNOR2x1_ASAP7_75t_L, 212.814, 84.510
   c08_03, spare_c08_03_g12, MAJx2_ASAP7_75t_L, 211.464, 84.240
   c08_03, spare_c08_03_tie, TIELOx1_ASAP7_75t_L, 212.058, 84.780
   c09_00, spare_c09_00_f0, SDFHx1_ASAP7_75t_L, 233.982, 11.610
   c09_00, spare_c09_00_f1, SDFHx1_ASAP7_75t_L, 233.982, 11.880
   c09_00, spare_c09_00_g00, INVx2_ASAP7_75t_L, 235.656, 12.150
   c09_00, spare_c09_00_g01, BUFx2_ASAP7_75t_L, 235.170, 12.960
   c09_00, spare_c09_00_g02, NAND2x1_ASAP7_75t_L, 235.332, 12.150
   c09_00, spare_c09_00_g03, NAND3x1_ASAP7_75t_L, 235.872, 12.420
   c09_00, spare_c09_00_g04, NOR2x1_ASAP7_75t_L, 235.440, 12.960
   c09_00, spare_c09_00_g05, NOR3x1_ASAP7_75t_L, 236.034, 13.230
   c09_00, spare_c09_00_g06, AOI21x1_ASAP7_75t_L, 235.332, 11.880
   c09_00, spare_c09_00_g07, OAI21x1_ASAP7_75t_L, 234.738, 12.960
   c09_00, spare_c09_00_g08, AO22x1_ASAP7_75t_L, 235.548, 12.690
   c09_00, spare_c09_00_g09, OA22x2_ASAP7_75t_L, 236.196, 11.610
   c09_00, spare_c09_00_g10, XOR2x1_ASAP7_75t_L, 235.332, 11.610
   c09_00, spare_c09_00_g11, XNOR2x1_ASAP7_75t_L, 236.034, 12.690
   c09_00, spare_c09_00_g12, MAJx2_ASAP7_75t_L, 235.224, 12.420
   c09_00, spare_c09_00_tie, TIELOx1_ASAP7_75t_L, 235.710, 12.420
   c09_01, spare_c09_01_f0, SDFHx1_ASAP7_75t_L, 234.090, 36.720
   c09_01, spare_c09_01_f1, SDFHx1_ASAP7_75t_L, 234.900, 36.990
   c09_01, spare_c09_01_g00, INVx2_ASAP7_75t_L, 235.764, 36.450
   c09_01, spare_c09_01_g01, BUFx2_ASAP7_75t_L, 234.468, 37.260
   c09_01, spare_c09_01_g02, NAND2x1_ASAP7_75t_L, 235.008, 38.070
   c09_01, spare_c09_01_g03, NAND3x1_ASAP7_75t_L, 235.170, 36.450
   c09_01, spare_c09_01_g04, NOR2x1_ASAP7_75t_L, 235.062, 37.530
   c09_01, spare_c09_01_g05, NOR3x1_ASAP7_75t_L, 235.332, 38.070
   c09_01, spare_c09_01_g06, AOI21x1_ASAP7_75t_L, 235.386, 36.180
   c09_01, spare_c09_01_g07, OAI21x1_ASAP7_75t_L, 234.954, 37.260
   c09_01, spare_c09_01_g08, AO22x1_ASAP7_75t_L, 235.494, 37.260
   c09_01, spare_c09_01_g09, OA22x2_ASAP7_75t_L, 235.980, 37.260
   c09_01, spare_c09_01_g10, XOR2x1_ASAP7_75t_L, 235.980, 36.180
   c09_01, spare_c09_01_g11, XNOR2x1_ASAP7_75t_L, 235.818, 37.530
   c09_01, spare_c09_01_g12, MAJx2_ASAP7_75t_L, 236.088, 36.720
   c09_01, spare_c09_01_tie, TIELOx1_ASAP7_75t_L, 235.764, 36.720
   c09_02, spare_c09_02_f0, SDFHx1_ASAP7_75t_L, 237.816, 62.100
   c09_02, spare_c09_02_f1, SDFHx1_ASAP7_75t_L, 237.924, 62.370
   c09_02, spare_c09_02_g00, INVx2_ASAP7_75t_L, 236.952, 62.100
   c09_02, spare_c09_02_g01, BUFx2_ASAP7_75t_L, 236.196, 62.100
   c09_02, spare_c09_02_g02, NAND2x1_ASAP7_75t_L, 236.628, 62.100
   c09_02, spare_c09_02_g03, NAND3x1_ASAP7_75t_L, 236.682, 62.370
   c09_02, spare_c09_02_g04, NOR2x1_ASAP7_75t_L, 235.872, 61.830
   c09_02, spare_c09_02_g05, NOR3x1_ASAP7_75t_L, 237.276, 62.370
   c09_02, spare_c09_02_g06, AOI21x1_ASAP7_75t_L, 235.440, 61.830
   c09_02, spare_c09_02_g07, OAI21x1_ASAP7_75t_L, 235.764, 62.100
   c09_02, spare_c09_02_g08, AO22x1_ASAP7_75t_L, 236.736, 61.830
   c09_02, spare_c09_02_g09, OA22x2_ASAP7_75t_L, 237.276, 61.830
   c09_02, spare_c09_02_g10, XOR2x1_ASAP7_75t_L, 237.816, 61.830
   c09_02, spare_c09_02_g11, XNOR2x1_ASAP7_75t_L, 237.168, 62.100
   c09_02, spare_c09_02_g12, MAJx2_ASAP7_75t_L, 236.196, 62.370
   c09_02, spare_c09_02_tie, TIELOx1_ASAP7_75t_L, 236.466, 62.100
   c09_03, spare_c09_03_f0, SDFHx1_ASAP7_75t_L, 237.330, 84.780
   c09_03, spare_c09_03_f1, SDFHx1_ASAP7_75t_L, 237.384, 84.510
   c09_03, spare_c09_03_g00, INVx2_ASAP7_75t_L, 236.736, 83.970
   c09_03, spare_c09_03_g01, BUFx2_ASAP7_75t_L, 237.060, 84.240
   c09_03, spare_c09_03_g02, NAND2x1_ASAP7_75t_L, 236.304, 84.240
   c09_03, spare_c09_03_g03, NAND3x1_ASAP7_75t_L, 237.492, 83.700
   c09_03, spare_c09_03_g04, NOR2x1_ASAP7_75t_L, 236.196, 83.970
   c09_03, spare_c09_03_g05, NOR3x1_ASAP7_75t_L, 236.898, 83.700
   c09_03, spare_c09_03_g06, AOI21x1_ASAP7_75t_L, 236.088, 83.430
   c09_03, spare_c09_03_g07, OAI21x1_ASAP7_75t_L, 236.628, 84.240
   c09_03, spare_c09_03_g08, AO22x1_ASAP7_75t_L, 236.358, 83.700
   c09_03, spare_c09_03_g09, OA22x2_ASAP7_75t_L, 237.924, 83.970
   c09_03, spare_c09_03_g10, XOR2x1_ASAP7_75t_L, 237.924, 83.430
   c09_03, spare_c09_03_g11, XNOR2x1_ASAP7_75t_L, 237.222, 83.970
   c09_03, spare_c09_03_g12, MAJx2_ASAP7_75t_L, 238.086, 83.700
   c09_03, spare_c09_03_tie, TIELOx1_ASAP7_75t_L, 237.870, 84.240
   c10_00, spare_c10_00_f0, SDFHx1_ASAP7_75t_L, 273.348, 11.880
   c10_00, spare_c10_00_f1, SDFHx1_ASAP7_75t_L, 274.158, 12.420
   c10_00, spare_c10_00_g00, INVx2_ASAP7_75t_L, 273.996, 12.690
   c10_00, spare_c10_00_g01, BUFx2_ASAP7_75t_L, 272.700, 12.690
   c10_00, spare_c10_00_g02, NAND2x1_ASAP7_75t_L, 274.212, 12.690
   c10_00, spare_c10_00_g03, NAND3x1_ASAP7_75t_L, 272.916, 11.610
   c10_00, spare_c10_00_g04, NOR2x1_ASAP7_75t_L, 273.618, 12.690
   c10_00, spare_c10_00_g05, NOR3x1_ASAP7_75t_L, 273.564, 12.420
   c10_00, spare_c10_00_g06, AOI21x1_ASAP7_75t_L, 273.132, 12.690
   c10_00, spare_c10_00_g07, OAI21x1_ASAP7_75t_L, 273.132, 12.420
   c10_00, spare_c10_00_g08, AO22x1_ASAP7_75t_L, 272.646, 12.150
   c10_00, spare_c10_00_g09, OA22x2_ASAP7_75t_L, 273.132, 12.150
   c10_00, spare_c10_00_g10, XOR2x1_ASAP7_75t_L, 272.700, 11.880
   c10_00, spare_c10_00_g11, XNOR2x1_ASAP7_75t_L, 273.672, 12.150
   c10_00, spare_c10_00_g12, MAJx2_ASAP7_75t_L, 272.646, 12.420
   c10_00, spare_c10_00_tie, TIELOx1_ASAP7_75t_L, 272.970, 12.690
   c10_01, spare_c10_01_f0, SDFHx1_ASAP7_75t_L, 263.088, 45.900
   c10_01, spare_c10_01_f1, SDFHx2_ASAP7_75t_L, 262.548, 45.630
   c10_01, spare_c10_01_g00, INVx2_ASAP7_75t_L, 262.278, 45.900
   c10_01, spare_c10_01_g01, BUFx2_ASAP7_75t_L, 261.414, 45.900
   c10_01, spare_c10_01_g02, NAND2x1_ASAP7_75t_L, 261.360, 46.440
   c10_01, spare_c10_01_g03, NAND3x1_ASAP7_75t_L, 262.656, 46.170
   c10_01, spare_c10_01_g04, NOR2x1_ASAP7_75t_L, 261.144, 46.170
   c10_01, spare_c10_01_g05, NOR3x1_ASAP7_75t_L, 262.062, 46.170
   c10_01, spare_c10_01_g06, AOI21x1_ASAP7_75t_L, 261.144, 46.710
   c10_01, spare_c10_01_g07, OAI21x1_ASAP7_75t_L, 260.928, 45.630
   c10_01, spare_c10_01_g08, AO22x1_ASAP7_75t_L, 261.738, 46.440
   c10_01, spare_c10_01_g09, OA22x2_ASAP7_75t_L, 261.468, 46.170
   c10_01, spare_c10_01_g10, XOR2x1_ASAP7_75t_L, 262.926, 46.710
   c10_01, spare_c10_01_g11, XNOR2x1_ASAP7_75t_L, 262.602, 45.360
   c10_01, spare_c10_01_g12, MAJx2_ASAP7_75t_L, 262.710, 46.440
   c10_01, spare_c10_01_tie, TIELOx1_ASAP7_75t_L, 262.116, 45.900
   c10_02, spare_c10_02_f0, SDFHx1_ASAP7_75t_L, 262.926, 62.370
   c10_02, spare_c10_02_f1, SDFHx1_ASAP7_75t_L, 262.926, 61.830
   c10_02, spare_c10_02_g00, INVx2_ASAP7_75t_L, 261.900, 62.640
   c10_02, spare_c10_02_g01, BUFx2_ASAP7_75t_L, 261.846, 62.370
   c10_02, spare_c10_02_g02, NAND2x1_ASAP7_75t_L, 261.306, 62.100
   c10_02, spare_c10_02_g03, NAND3x1_ASAP7_75t_L, 262.224, 62.370
   c10_02, spare_c10_02_g04, NOR2x1_ASAP7_75t_L, 261.846, 61.830
   c10_02, spare_c10_02_g05, NOR3x1_ASAP7_75t_L, 262.656, 62.100
   c10_02, spare_c10_02_g06, AOI21x1_ASAP7_75t_L, 261.468, 62.640
   c10_02, spare_c10_02_g07, OAI21x1_ASAP7_75t_L, 261.414, 62.370
   c10_02, spare_c10_02_g08, AO22x1_ASAP7_75t_L, 261.630, 62.100
   c10_02, spare_c10_02_g09, OA22x2_ASAP7_75t_L, 262.116, 62.100
   c10_02, spare_c10_02_g10, XOR2x1_ASAP7_75t_L, 262.170, 61.830
   c10_02, spare_c10_02_g11, XNOR2x1_ASAP7_75t_L, 262.116, 62.640
   c10_02, spare_c10_02_g12, MAJx2_ASAP7_75t_L, 260.982, 62.640
   c10_02, spare_c10_02_tie, TIELOx1_ASAP7_75t_L, 261.090, 62.100
   c10_03, spare_c10_03_f0, SDFHx1_ASAP7_75t_L, 260.334, 83.970
   c10_03, spare_c10_03_f1, SDFHx1_ASAP7_75t_L, 262.440, 84.240
   c10_03, spare_c10_03_g00, INVx2_ASAP7_75t_L, 260.820, 84.780
   c10_03, spare_c10_03_g01, BUFx2_ASAP7_75t_L, 260.388, 84.510
   c10_03, spare_c10_03_g02, NAND2x1_ASAP7_75t_L, 261.306, 84.510
   c10_03, spare_c10_03_g03, NAND3x1_ASAP7_75t_L, 261.900, 83.700
   c10_03, spare_c10_03_g04, NOR2x1_ASAP7_75t_L, 261.036, 84.780
   c10_03, spare_c10_03_g05, NOR3x1_ASAP7_75t_L, 261.846, 84.240
   c10_03, spare_c10_03_g06, AOI21x1_ASAP7_75t_L, 261.414, 84.240
   c10_03, spare_c10_03_g07, OAI21x1_ASAP7_75t_L, 260.982, 84.240
   c10_03, spare_c10_03_g08, AO22x1_ASAP7_75t_L, 261.684, 83.970
   c10_03, spare_c10_03_g09, OA22x2_ASAP7_75t_L, 261.090, 83.700
   c10_03, spare_c10_03_g10, XOR2x1_ASAP7_75t_L, 262.170, 83.970
   c10_03, spare_c10_03_g11, XNOR2x1_ASAP7_75t_L, 262.494, 83.700
   c10_03, spare_c10_03_g12, MAJx2_ASAP7_75t_L, 261.414, 84.780
   c10_03, spare_c10_03_tie, TIELOx1_ASAP7_75t_L, 262.332, 84.780
   c11_00, spare_c11_00_f0, SDFHx1_ASAP7_75t_L, 284.472, 12.690
   c11_00, spare_c11_00_f1, SDFHx1_ASAP7_75t_L, 285.120, 12.420
   c11_00, spare_c11_00_g00, INVx2_ASAP7_75t_L, 285.390, 12.150
   c11_00, spare_c11_00_g01, BUFx2_ASAP7_75t_L, 285.552, 11.880
   c11_00, spare_c11_00_g02, NAND2x1_ASAP7_75t_L, 285.606, 12.150
   c11_00, spare_c11_00_g03, NAND3x1_ASAP7_75t_L, 285.660, 12.960
   c11_00, spare_c11_00_g04, NOR2x1_ASAP7_75t_L, 284.796, 12.960
   c11_00, spare_c11_00_g05, NOR3x1_ASAP7_75t_L, 285.336, 13.500
   c11_00, spare_c11_00_g06, AOI21x1_ASAP7_75t_L, 284.904, 13.500
   c11_00, spare_c11_00_g07, OAI21x1_ASAP7_75t_L, 285.822, 12.690
   c11_00, spare_c11_00_g08, AO22x1_ASAP7_75t_L, 285.822, 11.880
   c11_00, spare_c11_00_g09, OA22x2_ASAP7_75t_L, 285.120, 12.960
   c11_00, spare_c11_00_g10, XOR2x1_ASAP7_75t_L, 285.498, 13.230
   c11_00, spare_c11_00_g11, XNOR2x1_ASAP7_75t_L, 285.660, 11.610
   c11_00, spare_c11_00_g12, MAJx2_ASAP7_75t_L, 285.174, 11.610
   c11_00, spare_c11_00_tie, TIELOx1_ASAP7_75t_L, 284.958, 12.420
   c11_01, spare_c11_01_f0, SDFHx1_ASAP7_75t_L, 285.012, 36.180
   c11_01, spare_c11_01_f1, SDFHx1_ASAP7_75t_L, 285.120, 36.990
   c11_01, spare_c11_01_g00, INVx2_ASAP7_75t_L, 285.012, 37.260
   c11_01, spare_c11_01_g01, BUFx2_ASAP7_75t_L, 285.930, 37.800
   c11_01, spare_c11_01_g02, NAND2x1_ASAP7_75t_L, 285.174, 37.800
   c11_01, spare_c11_01_g03, NAND3x1_ASAP7_75t_L, 285.660, 36.720
   c11_01, spare_c11_01_g04, NOR2x1_ASAP7_75t_L, 285.336, 35.910
   c11_01, spare_c11_01_g05, NOR3x1_ASAP7_75t_L, 285.606, 36.450
   c11_01, spare_c11_01_g06, AOI21x1_ASAP7_75t_L, 285.174, 36.450
   c11_01, spare_c11_01_g07, OAI21x1_ASAP7_75t_L, 285.552, 38.070
   c11_01, spare_c11_01_g08, AO22x1_ASAP7_75t_L, 285.822, 37.530
   c11_01, spare_c11_01_g09, OA22x2_ASAP7_75t_L, 285.498, 37.260
   c11_01, spare_c11_01_g10, XOR2x1_ASAP7_75t_L, 285.012, 37.530
   c11_01, spare_c11_01_g11, XNOR2x1_ASAP7_75t_L, 284.904, 38.070
   c11_01, spare_c11_01_g12, MAJx2_ASAP7_75t_L, 285.174, 36.720
   c11_01, spare_c11_01_tie, TIELOx1_ASAP7_75t_L, 285.714, 37.800
   c11_02, spare_c11_02_f0, SDFHx1_ASAP7_75t_L, 287.766, 62.370
   c11_02, spare_c11_02_f1, SDFHx1_ASAP7_75t_L, 287.874, 62.100
   c11_02, spare_c11_02_g00, INVx2_ASAP7_75t_L, 287.064, 62.100
   c11_02, spare_c11_02_g01, BUFx2_ASAP7_75t_L, 286.956, 62.910
   c11_02, spare_c11_02_g02, NAND2x1_ASAP7_75t_L, 286.470, 62.100
   c11_02, spare_c11_02_g03, NAND3x1_ASAP7_75t_L, 287.280, 62.100
   c11_02, spare_c11_02_g04, NOR2x1_ASAP7_75t_L, 286.902, 62.370
   c11_02, spare_c11_02_g05, NOR3x1_ASAP7_75t_L, 286.524, 62.640
   c11_02, spare_c11_02_g06, AOI21x1_ASAP7_75t_L, 286.362, 61.830
   c11_02, spare_c11_02_g07, OAI21x1_ASAP7_75t_L, 285.984, 62.100
   c11_02, spare_c11_02_g08, AO22x1_ASAP7_75t_L, 286.362, 62.370
   c11_02, spare_c11_02_g09, OA22x2_ASAP7_75t_L, 287.226, 62.370
   c11_02, spare_c11_02_g10, XOR2x1_ASAP7_75t_L, 287.658, 62.640
   c11_02, spare_c11_02_g11, XNOR2x1_ASAP7_75t_L, 287.226, 62.910
   c11_02, spare_c11_02_g12, MAJx2_ASAP7_75t_L, 287.982, 61.560
   c11_02, spare_c11_02_tie, TIELOx1_ASAP7_75t_L, 286.848, 62.100
   c11_03, spare_c11_03_f0, SDFHx1_ASAP7_75t_L, 288.198, 84.510
   c11_03, spare_c11_03_f1, SDFHx1_ASAP7_75t_L, 288.252, 84.240
   c11_03, spare_c11_03_g00, INVx2_ASAP7_75t_L, 286.632, 84.510
   c11_03, spare_c11_03_g01, BUFx2_ASAP7_75t_L, 286.956, 84.510
   c11_03, spare_c11_03_g02, NAND2x1_ASAP7_75t_L, 286.308, 84.510
   c11_03, spare_c11_03_g03, NAND3x1_ASAP7_75t_L, 287.172, 83.700
   c11_03, spare_c11_03_g04, NOR2x1_ASAP7_75t_L, 286.362, 84.780
   c11_03, spare_c11_03_g05, NOR3x1_ASAP7_75t_L, 287.658, 84.240
   c11_03, spare_c11_03_g06, AOI21x1_ASAP7_75t_L, 286.200, 84.240
   c11_03, spare_c11_03_g07, OAI21x1_ASAP7_75t_L, 286.308, 83.970
   c11_03, spare_c11_03_g08, AO22x1_ASAP7_75t_L, 286.632, 83.700
   c11_03, spare_c11_03_g09, OA22x2_ASAP7_75t_L, 286.902, 84.240
   c11_03, spare_c11_03_g10, XOR2x1_ASAP7_75t_L, 287.334, 83.970
   c11_03, spare_c11_03_g11, XNOR2x1_ASAP7_75t_L, 287.820, 84.780
   c11_03, spare_c11_03_g12, MAJx2_ASAP7_75t_L, 286.794, 83.970
   c11_03, spare_c11_03_tie, TIELOx1_ASAP7_75t_L, 286.848, 84.780
   c12_00, spare_c12_00_f0, SDFHx1_ASAP7_75t_L, 312.552, 12.150
   c12_00, spare_c12_00_f1, SDFHx1_ASAP7_75t_L, 312.768, 12.420
   c12_00, spare_c12_00_g00, INVx2_ASAP7_75t_L, 311.526, 12.420
   c12_00, spare_c12_00_g01, BUFx2_ASAP7_75t_L, 312.228, 12.150
   c12_00, spare_c12_00_g02, NAND2x1_ASAP7_75t_L, 311.742, 12.420
   c12_00, spare_c12_00_g03, NAND3x1_ASAP7_75t_L, 312.660, 12.690
   c12_00, spare_c12_00_g04, NOR2x1_ASAP7_75t_L, 311.310, 12.150
   c12_00, spare_c12_00_g05, NOR3x1_ASAP7_75t_L, 311.634, 12.150
   c12_00, spare_c12_00_g06, AOI21x1_ASAP7_75t_L, 311.904, 12.690
   c12_00, spare_c12_00_g07, OAI21x1_ASAP7_75t_L, 311.040, 12.420
   c12_00, spare_c12_00_g08, AO22x1_ASAP7_75t_L, 311.040, 12.690
   c12_00, spare_c12_00_g09, OA22x2_ASAP7_75t_L, 312.228, 12.420
   c12_00, spare_c12_00_g10, XOR2x1_ASAP7_75t_L, 311.526, 11.880
   c12_00, spare_c12_00_g11, XNOR2x1_ASAP7_75t_L, 312.228, 11.880
   c12_00, spare_c12_00_g12, MAJx2_ASAP7_75t_L, 310.824, 12.150
   c12_00, spare_c12_00_tie, TIELOx1_ASAP7_75t_L, 312.498, 12.690
   c12_01, spare_c12_01_f0, SDFHx1_ASAP7_75t_L, 312.606, 36.990
   c12_01, spare_c12_01_f1, SDFHx1_ASAP7_75t_L, 313.038, 37.260
   c12_01, spare_c12_01_g00, INVx2_ASAP7_75t_L, 311.148, 37.530
   c12_01, spare_c12_01_g01, BUFx2_ASAP7_75t_L, 311.202, 36.720
   c12_01, spare_c12_01_g02, NAND2x1_ASAP7_75t_L, 311.310, 37.260
   c12_01, spare_c12_01_g03, NAND3x1_ASAP7_75t_L, 312.768, 37.530
   c12_01, spare_c12_01_g04, NOR2x1_ASAP7_75t_L, 311.634, 37.260
   c12_01, spare_c12_01_g05, NOR3x1_ASAP7_75t_L, 311.526, 36.720
   c12_01, spare_c12_01_g06, AOI21x1_ASAP7_75t_L, 311.634, 37.530
   c12_01, spare_c12_01_g07, OAI21x1_ASAP7_75t_L, 312.822, 36.720
   c12_01, spare_c12_01_g08, AO22x1_ASAP7_75t_L, 312.012, 37.260
   c12_01, spare_c12_01_g09, OA22x2_ASAP7_75t_L, 312.498, 37.260
   c12_01, spare_c12_01_g10, XOR2x1_ASAP7_75t_L, 311.904, 36.990
   c12_01, spare_c12_01_g11, XNOR2x1_ASAP7_75t_L, 312.174, 36.720
   c12_01, spare_c12_01_g12, MAJx2_ASAP7_75t_L, 312.120, 37.530
   c12_01, spare_c12_01_tie, TIELOx1_ASAP7_75t_L, 313.308, 36.720
   c12_02, spare_c12_02_f0, SDFHx1_ASAP7_75t_L, 312.606, 62.100
   c12_02, spare_c12_02_f1, SDFHx1_ASAP7_75t_L, 313.308, 62.370
   c12_02, spare_c12_02_g00, INVx2_ASAP7_75t_L, 311.796, 62.370
   c12_02, spare_c12_02_g01, BUFx2_ASAP7_75t_L, 311.040, 62.100
   c12_02, spare_c12_02_g02, NAND2x1_ASAP7_75t_L, 311.310, 62.100
   c12_02, spare_c12_02_g03, NAND3x1_ASAP7_75t_L, 312.012, 62.370
   c12_02, spare_c12_02_g04, NOR2x1_ASAP7_75t_L, 312.174, 61.830
   c12_02, spare_c12_02_g05, NOR3x1_ASAP7_75t_L, 311.796, 62.100
   c12_02, spare_c12_02_g06, AOI21x1_ASAP7_75t_L, 312.498, 61.830
   c12_02, spare_c12_02_g07, OAI21x1_ASAP7_75t_L, 311.256, 61.830
   c12_02, spare_c12_02_g08, AO22x1_ASAP7_75t_L, 311.094, 62.370
   c12_02, spare_c12_02_g09, OA22x2_ASAP7_75t_L, 311.310, 62.640
   c12_02, spare_c12_02_g10, XOR2x1_ASAP7_75t_L, 312.930, 61.830
   c12_02, spare_c12_02_g11, XNOR2x1_ASAP7_75t_L, 312.660, 62.370
   c12_02, spare_c12_02_g12, MAJx2_ASAP7_75t_L, 311.688, 61.830
   c12_02, spare_c12_02_tie, TIELOx1_ASAP7_75t_L, 311.580, 62.370
   c12_03, spare_c12_03_f0, SDFHx1_ASAP7_75t_L, 312.552, 84.240
   c12_03, spare_c12_03_f1, SDFHx1_ASAP7_75t_L, 313.092, 84.510
   c12_03, spare_c12_03_g00, INVx2_ASAP7_75t_L, 311.742, 84.510
   c12_03, spare_c12_03_g01, BUFx2_ASAP7_75t_L, 311.904, 83.970
   c12_03, spare_c12_03_g02, NAND2x1_ASAP7_75t_L, 311.688, 84.240
   c12_03, spare_c12_03_g03, NAND3x1_ASAP7_75t_L, 311.688, 83.700
   c12_03, spare_c12_03_g04, NOR2x1_ASAP7_75t_L, 311.310, 84.240
   c12_03, spare_c12_03_g05, NOR3x1_ASAP7_75t_L, 312.768, 83.700
   c12_03, spare_c12_03_g06, AOI21x1_ASAP7_75t_L, 312.282, 83.700
   c12_03, spare_c12_03_g07, OAI21x1_ASAP7_75t_L, 310.824, 84.240
   c12_03, spare_c12_03_g08, AO22x1_ASAP7_75t_L, 311.202, 83.700
   c12_03, spare_c12_03_g09, OA22x2_ASAP7_75t_L, 312.012, 84.240
   c12_03, spare_c12_03_g10, XOR2x1_ASAP7_75t_L, 312.174, 83.970
   c12_03, spare_c12_03_g11, XNOR2x1_ASAP7_75t_L, 312.822, 83.970
   c12_03, spare_c12_03_g12, MAJx2_ASAP7_75t_L, 312.120, 84.510
   c12_03, spare_c12_03_tie, TIELOx1_ASAP7_75t_L, 311.040, 83.700
   c13_00, spare_c13_00_f0, SDFHx1_ASAP7_75t_L, 336.906, 12.420
   c13_00, spare_c13_00_f1, SDFHx1_ASAP7_75t_L, 336.906, 12.960
   c13_00, spare_c13_00_g00, INVx2_ASAP7_75t_L, 336.150, 12.150
   c13_00, spare_c13_00_g01, BUFx2_ASAP7_75t_L, 336.366, 12.690
   c13_00, spare_c13_00_g02, NAND2x1_ASAP7_75t_L, 336.312, 11.880
   c13_00, spare_c13_00_g03, NAND3x1_ASAP7_75t_L, 336.690, 12.690
   c13_00, spare_c13_00_g04, NOR2x1_ASAP7_75t_L, 335.988, 12.420
   c13_00, spare_c13_00_g05, NOR3x1_ASAP7_75t_L, 336.312, 12.420
   c13_00, spare_c13_00_g06, AOI21x1_ASAP7_75t_L, 335.934, 12.690
   c13_00, spare_c13_00_g07, OAI21x1_ASAP7_75t_L, 336.366, 12.150
   c13_00, spare_c13_00_g08, AO22x1_ASAP7_75t_L, 336.798, 12.150
   c13_00, spare_c13_00_g09, OA22x2_ASAP7_75t_L, 336.798, 11.880
   c13_00, spare_c13_00_g10, XOR2x1_ASAP7_75t_L, 337.770, 12.150
   c13_00, spare_c13_00_g11, XNOR2x1_ASAP7_75t_L, 337.446, 11.880
   c13_00, spare_c13_00_g12, MAJx2_ASAP7_75t_L, 337.284, 12.150
   c13_00, spare_c13_00_tie, TIELOx1_ASAP7_75t_L, 335.988, 12.150
   c13_01, spare_c13_01_f0, SDFHx1_ASAP7_75t_L, 337.014, 37.260
   c13_01, spare_c13_01_f1, SDFHx1_ASAP7_75t_L, 337.068, 37.530
   c13_01, spare_c13_01_g00, INVx2_ASAP7_75t_L, 336.204, 36.990
   c13_01, spare_c13_01_g01, BUFx2_ASAP7_75t_L, 335.772, 36.990
   c13_01, spare_c13_01_g02, NAND2x1_ASAP7_75t_L, 336.312, 36.720
   c13_01, spare_c13_01_g03, NAND3x1_ASAP7_75t_L, 336.474, 36.990
   c13_01, spare_c13_01_g04, NOR2x1_ASAP7_75t_L, 335.988, 36.720
   c13_01, spare_c13_01_g05, NOR3x1_ASAP7_75t_L, 336.420, 37.260
   c13_01, spare_c13_01_g06, AOI21x1_ASAP7_75t_L, 335.880, 37.260
   c13_01, spare_c13_01_g07, OAI21x1_ASAP7_75t_L, 336.042, 37.530
   c13_01, spare_c13_01_g08, AO22x1_ASAP7_75t_L, 336.582, 37.530
   c13_01, spare_c13_01_g09, OA22x2_ASAP7_75t_L, 337.392, 36.720
   c13_01, spare_c13_01_g10, XOR2x1_ASAP7_75t_L, 337.284, 36.990
   c13_01, spare_c13_01_g11, XNOR2x1_ASAP7_75t_L, 336.690, 36.720
   c13_01, spare_c13_01_g12, MAJx2_ASAP7_75t_L, 337.932, 36.990
   c13_01, spare_c13_01_tie, TIELOx1_ASAP7_75t_L, 336.042, 36.990
   c13_02, spare_c13_02_f0, SDFHx1_ASAP7_75t_L, 337.392, 62.370
   c13_02, spare_c13_02_f1, SDFHx1_ASAP7_75t_L, 337.284, 62.100
   c13_02, spare_c13_02_g00, INVx2_ASAP7_75t_L, 336.852, 61.830
   c13_02, spare_c13_02_g01, BUFx2_ASAP7_75t_L, 336.366, 62.100
   c13_02, spare_c13_02_g02, NAND2x1_ASAP7_75t_L, 336.528, 61.830
   c13_02, spare_c13_02_g03, NAND3x1_ASAP7_75t_L, 336.690, 62.100
   c13_02, spare_c13_02_g04, NOR2x1_ASAP7_75t_L, 336.042, 62.100
   c13_02, spare_c13_02_g05, NOR3x1_ASAP7_75t_L, 336.906, 62.640
   c13_02, spare_c13_02_g06, AOI21x1_ASAP7_75t_L, 335.394, 61.830
   c13_02, spare_c13_02_g07, OAI21x1_ASAP7_75t_L, 335.934, 61.830
   c13_02, spare_c13_02_g08, AO22x1_ASAP7_75t_L, 336.150, 62.640
   c13_02, spare_c13_02_g09, OA22x2_ASAP7_75t_L, 336.852, 62.370
   c13_02, spare_c13_02_g10, XOR2x1_ASAP7_75t_L, 335.988, 62.370
   c13_02, spare_c13_02_g11, XNOR2x1_ASAP7_75t_L, 337.770, 61.830
   c13_02, spare_c13_02_g12, MAJx2_ASAP7_75t_L, 337.230, 61.830
   c13_02, spare_c13_02_tie, TIELOx1_ASAP7_75t_L, 336.366, 61.830
   c13_03, spare_c13_03_f0, SDFHx1_ASAP7_75t_L, 337.662, 84.510
   c13_03, spare_c13_03_f1, SDFHx1_ASAP7_75t_L, 337.662, 84.240
   c13_03, spare_c13_03_g00, INVx2_ASAP7_75t_L, 336.474, 84.780
   c13_03, spare_c13_03_g01, BUFx2_ASAP7_75t_L, 336.150, 84.780
   c13_03, spare_c13_03_g02, NAND2x1_ASAP7_75t_L, 335.772, 84.510
   c13_03, spare_c13_03_g03, NAND3x1_ASAP7_75t_L, 336.582, 83.970
   c13_03, spare_c13_03_g04, NOR2x1_ASAP7_75t_L, 336.096, 84.510
   c13_03, spare_c13_03_g05, NOR3x1_ASAP7_75t_L, 336.582, 83.700
   c13_03, spare_c13_03_g06, AOI21x1_ASAP7_75t_L, 336.096, 84.240
   c13_03, spare_c13_03_g07, OAI21x1_ASAP7_75t_L, 335.340, 84.510
   c13_03, spare_c13_03_g08, AO22x1_ASAP7_75t_L, 336.528, 84.240
   c13_03, spare_c13_03_g09, OA22x2_ASAP7_75t_L, 336.042, 83.700
   c13_03, spare_c13_03_g10, XOR2x1_ASAP7_75t_L, 337.824, 83.970
   c13_03, spare_c13_03_g11, XNOR2x1_ASAP7_75t_L, 337.176, 83.970
   c13_03, spare_c13_03_g12, MAJx2_ASAP7_75t_L, 336.474, 84.510
   c13_03, spare_c13_03_tie, TIELOx1_ASAP7_75t_L, 336.690, 84.780
   combine, spare_combine_g00, INVx2_ASAP7_75t_L, 195.156, 74.790
   combine, spare_combine_g01, INVx2_ASAP7_75t_L, 193.536, 73.980
   combine, spare_combine_g02, INVx2_ASAP7_75t_L, 194.724, 74.520
   combine, spare_combine_g03, INVx2_ASAP7_75t_L, 193.644, 74.520
   combine, spare_combine_g04, INVx2_ASAP7_75t_L, 193.320, 73.980
   combine, spare_combine_g05, INVx2_ASAP7_75t_L, 194.130, 74.250
   combine, spare_combine_g06, INVx2_ASAP7_75t_L, 194.346, 74.250
   combine, spare_combine_g07, INVx2_ASAP7_75t_L, 194.184, 73.710
   combine, spare_combine_g08, INVx2_ASAP7_75t_L, 194.562, 74.250
   combine, spare_combine_g09, INVx2_ASAP7_75t_L, 194.400, 73.710
   combine, spare_combine_g10, INVx2_ASAP7_75t_L, 194.778, 74.250
   combine, spare_combine_g100, AOI21x1_ASAP7_75t_L, 197.856, 73.170
   combine, spare_combine_g101, AOI21x1_ASAP7_75t_L, 197.316, 73.710
   combine, spare_combine_g102, AOI21x1_ASAP7_75t_L, 197.748, 73.710
   combine, spare_combine_g103, AOI21x1_ASAP7_75t_L, 198.288, 73.170
   combine, spare_combine_g104, OAI21x1_ASAP7_75t_L, 197.694, 72.630
   combine, spare_combine_g105, OAI21x1_ASAP7_75t_L, 198.126, 72.630
   combine, spare_combine_g106, OAI21x1_ASAP7_75t_L, 197.748, 72.900
   combine, spare_combine_g107, OAI21x1_ASAP7_75t_L, 198.180, 72.900
   combine, spare_combine_g108, OAI21x1_ASAP7_75t_L, 198.828, 73.440
   combine, spare_combine_g109, OAI21x1_ASAP7_75t_L, 196.290, 74.250
   combine, spare_combine_g11, INVx2_ASAP7_75t_L, 194.616, 73.710
   combine, spare_combine_g110, OAI21x1_ASAP7_75t_L, 198.612, 72.900
   combine, spare_combine_g111, OAI21x1_ASAP7_75t_L, 198.720, 73.170
   combine, spare_combine_g112, OAI21x1_ASAP7_75t_L, 199.152, 73.170
   combine, spare_combine_g113, OAI21x1_ASAP7_75t_L, 199.044, 72.900
   combine, spare_combine_g114, OAI21x1_ASAP7_75t_L, 196.722, 74.250
   combine, spare_combine_g115, OAI21x1_ASAP7_75t_L, 199.260, 73.440
   combine, spare_combine_g116, OAI21x1_ASAP7_75t_L, 197.154, 74.250
   combine, spare_combine_g117, OAI21x1_ASAP7_75t_L, 196.722, 73.980
   combine, spare_combine_g118, OAI21x1_ASAP7_75t_L, 197.586, 74.250
   combine, spare_combine_g119, OAI21x1_ASAP7_75t_L, 197.154, 73.980
   combine, spare_combine_g12, INVx2_ASAP7_75t_L, 194.994, 74.250
   combine, spare_combine_g120, OAI21x1_ASAP7_75t_L, 197.100, 74.790
   combine, spare_combine_g121, AO22x1_ASAP7_75t_L, 198.180, 73.710
   combine, spare_combine_g122, AO22x1_ASAP7_75t_L, 197.532, 74.790
   combine, spare_combine_g123, AO22x1_ASAP7_75t_L, 198.558, 72.630
   combine, spare_combine_g124, AO22x1_ASAP7_75t_L, 196.722, 74.520
   combine, spare_combine_g125, AO22x1_ASAP7_75t_L, 197.208, 74.520
   combine, spare_combine_g126, AO22x1_ASAP7_75t_L, 199.044, 72.630
   combine, spare_combine_g127, AO22x1_ASAP7_75t_L, 199.530, 72.630
   combine, spare_combine_g128, AO22x1_ASAP7_75t_L, 198.666, 73.710
   combine, spare_combine_g129, AO22x1_ASAP7_75t_L, 198.018, 74.250
   combine, spare_combine_g13, INVx2_ASAP7_75t_L, 193.968, 73.980
   combine, spare_combine_g130, AO22x1_ASAP7_75t_L, 199.476, 72.900
   combine, spare_combine_g131, AO22x1_ASAP7_75t_L, 198.018, 74.790
   combine, spare_combine_g132, AO22x1_ASAP7_75t_L, 198.504, 74.250
   combine, spare_combine_g133, AO22x1_ASAP7_75t_L, 197.586, 73.980
   combine, spare_combine_g134, AO22x1_ASAP7_75t_L, 200.286, 72.630
   combine, spare_combine_g135, AO22x1_ASAP7_75t_L, 199.152, 73.710
   combine, spare_combine_g136, AO22x1_ASAP7_75t_L, 197.694, 74.520
   combine, spare_combine_g137, AO22x1_ASAP7_75t_L, 198.504, 74.790
   combine, spare_combine_g138, AO22x1_ASAP7_75t_L, 198.990, 74.250
   combine, spare_combine_g139, OA22x2_ASAP7_75t_L, 198.504, 75.060
   combine, spare_combine_g14, INVx2_ASAP7_75t_L, 194.832, 73.710
   combine, spare_combine_g140, OA22x2_ASAP7_75t_L, 199.692, 73.440
   combine, spare_combine_g141, OA22x2_ASAP7_75t_L, 199.638, 73.710
   combine, spare_combine_g142, OA22x2_ASAP7_75t_L, 200.232, 73.440
   combine, spare_combine_g143, OA22x2_ASAP7_75t_L, 198.180, 74.520
   combine, spare_combine_g144, OA22x2_ASAP7_75t_L, 198.990, 74.790
   combine, spare_combine_g145, OA22x2_ASAP7_75t_L, 198.720, 74.520
   combine, spare_combine_g146, OA22x2_ASAP7_75t_L, 199.476, 74.250
   combine, spare_combine_g147, OA22x2_ASAP7_75t_L, 198.072, 73.980
   combine, spare_combine_g148, OA22x2_ASAP7_75t_L, 198.612, 73.980
   combine, spare_combine_g149, OA22x2_ASAP7_75t_L, 199.152, 73.980
   combine, spare_combine_g15, INVx2_ASAP7_75t_L, 195.048, 73.710
   combine, spare_combine_g150, OA22x2_ASAP7_75t_L, 199.962, 74.520
   combine, spare_combine_g151, OA22x2_ASAP7_75t_L, 200.232, 73.980
   combine, spare_combine_g152, OA22x2_ASAP7_75t_L, 200.772, 73.980
   combine, spare_combine_g153, OA22x2_ASAP7_75t_L, 200.178, 73.710
   combine, spare_combine_g154, OA22x2_ASAP7_75t_L, 200.880, 73.710
   combine, spare_combine_g155, OA22x2_ASAP7_75t_L, 200.772, 73.440
   combine, spare_combine_g156, OA22x2_ASAP7_75t_L, 199.530, 74.790
   combine, spare_combine_g157, OA22x2_ASAP7_75t_L, 199.260, 74.520
   combine, spare_combine_g158, OA22x2_ASAP7_75t_L, 199.692, 73.980
   combine, spare_combine_g159, XOR2x1_ASAP7_75t_L, 202.014, 73.710
   combine, spare_combine_g16, INVx2_ASAP7_75t_L, 195.210, 74.250
   combine, spare_combine_g160, XOR2x1_ASAP7_75t_L, 200.664, 74.790
   combine, spare_combine_g161, XOR2x1_ASAP7_75t_L, 201.582, 73.980
   combine, spare_combine_g162, XOR2x1_ASAP7_75t_L, 201.474, 74.250
   combine, spare_combine_g163, XOR2x1_ASAP7_75t_L, 200.826, 74.250
   combine, spare_combine_g164, XNOR2x1_ASAP7_75t_L, 200.178, 74.250
   combine, spare_combine_g165, XNOR2x1_ASAP7_75t_L, 202.230, 73.980
   combine, spare_combine_g166, XNOR2x1_ASAP7_75t_L, 199.638, 75.060
   combine, spare_combine_g17, INVx2_ASAP7_75t_L, 195.426, 74.250
   combine, spare_combine_g18, INVx2_ASAP7_75t_L, 195.642, 74.250
   combine, spare_combine_g19, INVx2_ASAP7_75t_L, 194.184, 73.980
   combine, spare_combine_g20, INVx2_ASAP7_75t_L, 194.238, 73.440
   combine, spare_combine_g21, INVx2_ASAP7_75t_L, 194.400, 73.980
   combine, spare_combine_g22, INVx2_ASAP7_75t_L, 194.940, 74.520
   combine, spare_combine_g23, INVx2_ASAP7_75t_L, 194.616, 73.980
   combine, spare_combine_g24, INVx2_ASAP7_75t_L, 195.156, 74.520
   combine, spare_combine_g25, INVx2_ASAP7_75t_L, 195.372, 74.520
   combine, spare_combine_g26, INVx2_ASAP7_75t_L, 193.860, 73.440
   combine, spare_combine_g27, BUFx2_ASAP7_75t_L, 194.454, 73.440
   combine, spare_combine_g28, BUFx2_ASAP7_75t_L, 194.724, 73.440
   combine, spare_combine_g29, BUFx2_ASAP7_75t_L, 194.832, 73.980
   combine, spare_combine_g30, BUFx2_ASAP7_75t_L, 194.994, 73.440
   combine, spare_combine_g31, BUFx2_ASAP7_75t_L, 195.588, 74.520
   combine, spare_combine_g32, BUFx2_ASAP7_75t_L, 195.858, 74.520
   combine, spare_combine_g33, NAND2x1_ASAP7_75t_L, 196.884, 72.900
   combine, spare_combine_g34, NAND2x1_ASAP7_75t_L, 194.616, 72.090
   combine, spare_combine_g35, NAND2x1_ASAP7_75t_L, 195.642, 72.630
   combine, spare_combine_g36, NAND2x1_ASAP7_75t_L, 196.398, 74.520
   combine, spare_combine_g37, NAND2x1_ASAP7_75t_L, 193.698, 73.170
   combine, spare_combine_g38, NAND2x1_ASAP7_75t_L, 195.156, 72.900
   combine, spare_combine_g39, NAND2x1_ASAP7_75t_L, 195.264, 72.090
   combine, spare_combine_g40, NAND2x1_ASAP7_75t_L, 194.454, 72.360
   combine, spare_combine_g41, NAND2x1_ASAP7_75t_L, 194.670, 73.170
   combine, spare_combine_g42, NAND2x1_ASAP7_75t_L, 194.994, 73.170
   combine, spare_combine_g43, NAND2x1_ASAP7_75t_L, 195.966, 72.630
   combine, spare_combine_g44, NAND2x1_ASAP7_75t_L, 196.614, 73.170
   combine, spare_combine_g45, NAND2x1_ASAP7_75t_L, 197.100, 72.090
   combine, spare_combine_g46, NAND2x1_ASAP7_75t_L, 196.290, 72.090
   combine, spare_combine_g47, NAND2x1_ASAP7_75t_L, 196.722, 72.630
   combine, spare_combine_g48, NAND2x1_ASAP7_75t_L, 194.346, 73.170
   combine, spare_combine_g49, NAND2x1_ASAP7_75t_L, 196.290, 72.360
   combine, spare_combine_g50, NAND2x1_ASAP7_75t_L, 194.832, 72.900
   combine, spare_combine_g51, NAND2x1_ASAP7_75t_L, 197.262, 72.360
   combine, spare_combine_g52, NAND2x1_ASAP7_75t_L, 197.046, 72.630
   combine, spare_combine_g53, NAND2x1_ASAP7_75t_L, 194.832, 72.360
   combine, spare_combine_g54, NAND2x1_ASAP7_75t_L, 194.022, 73.170
   combine, spare_combine_g55, NAND2x1_ASAP7_75t_L, 197.370, 72.630
   combine, spare_combine_g56, NAND2x1_ASAP7_75t_L, 196.074, 73.980
   combine, spare_combine_g57, NAND2x1_ASAP7_75t_L, 197.586, 72.360
   combine, spare_combine_g58, NAND2x1_ASAP7_75t_L, 195.102, 73.980
   combine, spare_combine_g59, NAND2x1_ASAP7_75t_L, 195.426, 73.980
   combine, spare_combine_g60, NAND3x1_ASAP7_75t_L, 200.772, 72.630
   combine, spare_combine_g61, NAND3x1_ASAP7_75t_L, 200.718, 74.520
   combine, spare_combine_g62, NAND3x1_ASAP7_75t_L, 200.070, 74.790
   combine, spare_combine_g63, NOR2x1_ASAP7_75t_L, 195.156, 72.360
   combine, spare_combine_g64, NOR2x1_ASAP7_75t_L, 195.642, 73.170
   combine, spare_combine_g65, NOR2x1_ASAP7_75t_L, 195.534, 74.790
   combine, spare_combine_g66, NOR2x1_ASAP7_75t_L, 195.750, 73.710
   combine, spare_combine_g67, NOR2x1_ASAP7_75t_L, 195.264, 73.440
   combine, spare_combine_g68, NOR2x1_ASAP7_75t_L, 195.426, 73.710
   combine, spare_combine_g69, NOR2x1_ASAP7_75t_L, 195.804, 72.360
   combine, spare_combine_g70, NOR2x1_ASAP7_75t_L, 196.614, 74.790
   combine, spare_combine_g71, NOR2x1_ASAP7_75t_L, 195.750, 73.980
   combine, spare_combine_g72, NOR2x1_ASAP7_75t_L, 196.398, 73.980
   combine, spare_combine_g73, NOR2x1_ASAP7_75t_L, 196.236, 72.900
   combine, spare_combine_g74, NOR2x1_ASAP7_75t_L, 195.912, 72.900
   combine, spare_combine_g75, NOR2x1_ASAP7_75t_L, 195.588, 73.440
   combine, spare_combine_g76, NOR2x1_ASAP7_75t_L, 195.318, 73.170
   combine, spare_combine_g77, NOR2x1_ASAP7_75t_L, 196.560, 72.900
   combine, spare_combine_g78, NOR2x1_ASAP7_75t_L, 195.480, 72.900
   combine, spare_combine_g79, NOR2x1_ASAP7_75t_L, 197.100, 73.170
   combine, spare_combine_g80, NOR2x1_ASAP7_75t_L, 196.074, 73.710
   combine, spare_combine_g81, NOR2x1_ASAP7_75t_L, 196.884, 73.440
   combine, spare_combine_g82, NOR2x1_ASAP7_75t_L, 197.208, 73.440
   combine, spare_combine_g83, NOR3x1_ASAP7_75t_L, 199.044, 75.060
   combine, spare_combine_g84, NOR3x1_ASAP7_75t_L, 201.420, 73.710
   combine, spare_combine_g85, NOR3x1_ASAP7_75t_L, 200.718, 75.060
   combine, spare_combine_g86, AOI21x1_ASAP7_75t_L, 197.532, 73.440
   combine, spare_combine_g87, AOI21x1_ASAP7_75t_L, 197.424, 73.170
   combine, spare_combine_g88, AOI21x1_ASAP7_75t_L, 196.290, 72.630
   combine, spare_combine_g89, AOI21x1_ASAP7_75t_L, 197.910, 72.360
   combine, spare_combine_g90, AOI21x1_ASAP7_75t_L, 198.342, 72.360
   combine, spare_combine_g91, AOI21x1_ASAP7_75t_L, 198.774, 72.360
   combine, spare_combine_g92, AOI21x1_ASAP7_75t_L, 195.912, 73.440
   combine, spare_combine_g93, AOI21x1_ASAP7_75t_L, 197.316, 72.900
   combine, spare_combine_g94, AOI21x1_ASAP7_75t_L, 197.964, 73.440
   combine, spare_combine_g95, AOI21x1_ASAP7_75t_L, 198.396, 73.440
   combine, spare_combine_g96, AOI21x1_ASAP7_75t_L, 195.858, 74.250
   combine, spare_combine_g97, AOI21x1_ASAP7_75t_L, 196.344, 73.440
   combine, spare_combine_g98, AOI21x1_ASAP7_75t_L, 196.452, 73.710
   combine, spare_combine_g99, AOI21x1_ASAP7_75t_L, 196.884, 73.710
   combine, spare_combine_tie, TIELOx1_ASAP7_75t_L, 193.914, 74.250
   scheduler, spare_scheduler_g00, INVx2_ASAP7_75t_L, 282.204, 75.060
   scheduler, spare_scheduler_g01, INVx2_ASAP7_75t_L, 280.692, 74.520
   scheduler, spare_scheduler_g02, INVx2_ASAP7_75t_L, 280.152, 75.870
   scheduler, spare_scheduler_g03, INVx2_ASAP7_75t_L, 280.152, 76.680
   scheduler, spare_scheduler_g04, INVx2_ASAP7_75t_L, 281.124, 76.680
   scheduler, spare_scheduler_g05, INVx2_ASAP7_75t_L, 280.746, 75.870
   scheduler, spare_scheduler_g06, INVx2_ASAP7_75t_L, 280.368, 75.870
   scheduler, spare_scheduler_g07, INVx2_ASAP7_75t_L, 281.340, 76.680
   scheduler, spare_scheduler_g08, INVx2_ASAP7_75t_L, 279.936, 75.870
   scheduler, spare_scheduler_g09, INVx2_ASAP7_75t_L, 281.610, 76.140
   scheduler, spare_scheduler_g10, INVx2_ASAP7_75t_L, 281.502, 77.220
   scheduler, spare_scheduler_g100, NOR2x1_ASAP7_75t_L, 283.662, 75.870
   scheduler, spare_scheduler_g101, NOR2x1_ASAP7_75t_L, 284.040, 75.060
   scheduler, spare_scheduler_g102, NOR2x1_ASAP7_75t_L, 283.230, 76.680
   scheduler, spare_scheduler_g103, NOR2x1_ASAP7_75t_L, 283.338, 76.140
   scheduler, spare_scheduler_g104, NOR2x1_ASAP7_75t_L, 282.960, 76.410
   scheduler, spare_scheduler_g105, NOR2x1_ASAP7_75t_L, 283.662, 76.140
   scheduler, spare_scheduler_g106, NOR2x1_ASAP7_75t_L, 283.284, 76.410
   scheduler, spare_scheduler_g107, NOR2x1_ASAP7_75t_L, 284.148, 75.330
   scheduler, spare_scheduler_g108, NOR2x1_ASAP7_75t_L, 283.932, 75.600
   scheduler, spare_scheduler_g109, NOR2x1_ASAP7_75t_L, 284.364, 75.060
   scheduler, spare_scheduler_g11, INVx2_ASAP7_75t_L, 281.394, 76.950
   scheduler, spare_scheduler_g110, NOR2x1_ASAP7_75t_L, 283.986, 76.140
   scheduler, spare_scheduler_g111, NOR2x1_ASAP7_75t_L, 284.634, 75.870
   scheduler, spare_scheduler_g112, NOR2x1_ASAP7_75t_L, 284.688, 75.060
   scheduler, spare_scheduler_g113, NOR2x1_ASAP7_75t_L, 284.472, 75.330
   scheduler, spare_scheduler_g114, NOR2x1_ASAP7_75t_L, 284.310, 76.140
   scheduler, spare_scheduler_g115, NOR2x1_ASAP7_75t_L, 284.958, 75.870
   scheduler, spare_scheduler_g116, NOR2x1_ASAP7_75t_L, 285.282, 75.870
   scheduler, spare_scheduler_g117, NOR2x1_ASAP7_75t_L, 283.608, 76.410
   scheduler, spare_scheduler_g118, NOR2x1_ASAP7_75t_L, 285.012, 75.060
   scheduler, spare_scheduler_g119, NOR2x1_ASAP7_75t_L, 284.256, 75.600
   scheduler, spare_scheduler_g12, INVx2_ASAP7_75t_L, 280.908, 75.600
   scheduler, spare_scheduler_g120, NOR2x1_ASAP7_75t_L, 285.606, 75.870
   scheduler, spare_scheduler_g121, NOR2x1_ASAP7_75t_L, 283.932, 76.410
   scheduler, spare_scheduler_g122, NOR2x1_ASAP7_75t_L, 284.580, 75.600
   scheduler, spare_scheduler_g123, NOR3x1_ASAP7_75t_L, 288.090, 76.950
   scheduler, spare_scheduler_g124, NOR3x1_ASAP7_75t_L, 287.874, 75.330
   scheduler, spare_scheduler_g125, NOR3x1_ASAP7_75t_L, 288.144, 76.680
   scheduler, spare_scheduler_g126, NOR3x1_ASAP7_75t_L, 288.738, 76.680
   scheduler, spare_scheduler_g127, NOR3x1_ASAP7_75t_L, 288.468, 77.490
   scheduler, spare_scheduler_g128, NOR3x1_ASAP7_75t_L, 286.038, 77.760
   scheduler, spare_scheduler_g129, NOR3x1_ASAP7_75t_L, 290.142, 77.490
   scheduler, spare_scheduler_g13, INVx2_ASAP7_75t_L, 282.798, 76.140
   scheduler, spare_scheduler_g130, NOR3x1_ASAP7_75t_L, 286.686, 77.220
   scheduler, spare_scheduler_g131, NOR3x1_ASAP7_75t_L, 287.928, 77.220
   scheduler, spare_scheduler_g132, NOR3x1_ASAP7_75t_L, 288.522, 76.140
   scheduler, spare_scheduler_g133, NOR3x1_ASAP7_75t_L, 287.550, 78.300
   scheduler, spare_scheduler_g134, NOR3x1_ASAP7_75t_L, 288.414, 75.870
   scheduler, spare_scheduler_g135, NOR3x1_ASAP7_75t_L, 288.954, 77.220
   scheduler, spare_scheduler_g136, NOR3x1_ASAP7_75t_L, 289.008, 76.950
   scheduler, spare_scheduler_g137, NOR3x1_ASAP7_75t_L, 289.926, 77.220
   scheduler, spare_scheduler_g138, AOI21x1_ASAP7_75t_L, 284.904, 74.790
   scheduler, spare_scheduler_g139, AOI21x1_ASAP7_75t_L, 283.986, 76.950
   scheduler, spare_scheduler_g14, INVx2_ASAP7_75t_L, 281.340, 75.600
   scheduler, spare_scheduler_g140, AOI21x1_ASAP7_75t_L, 285.336, 74.790
   scheduler, spare_scheduler_g141, AOI21x1_ASAP7_75t_L, 283.230, 77.220
   scheduler, spare_scheduler_g142, AOI21x1_ASAP7_75t_L, 285.768, 74.790
   scheduler, spare_scheduler_g143, AOI21x1_ASAP7_75t_L, 286.200, 74.790
   scheduler, spare_scheduler_g144, AOI21x1_ASAP7_75t_L, 284.904, 75.600
   scheduler, spare_scheduler_g145, AOI21x1_ASAP7_75t_L, 284.256, 76.410
   scheduler, spare_scheduler_g146, AOI21x1_ASAP7_75t_L, 282.744, 77.490
   scheduler, spare_scheduler_g147, AOI21x1_ASAP7_75t_L, 283.662, 77.220
   scheduler, spare_scheduler_g148, AOI21x1_ASAP7_75t_L, 284.796, 75.330
   scheduler, spare_scheduler_g149, AOI21x1_ASAP7_75t_L, 286.632, 74.790
   scheduler, spare_scheduler_g15, INVx2_ASAP7_75t_L, 281.016, 75.330
   scheduler, spare_scheduler_g150, AOI21x1_ASAP7_75t_L, 285.336, 75.060
   scheduler, spare_scheduler_g151, AOI21x1_ASAP7_75t_L, 285.336, 75.600
   scheduler, spare_scheduler_g152, AOI21x1_ASAP7_75t_L, 285.228, 75.330
   scheduler, spare_scheduler_g153, AOI21x1_ASAP7_75t_L, 285.768, 75.060
   scheduler, spare_scheduler_g154, AOI21x1_ASAP7_75t_L, 284.094, 77.220
   scheduler, spare_scheduler_g155, AOI21x1_ASAP7_75t_L, 284.688, 77.220
   scheduler, spare_scheduler_g156, AOI21x1_ASAP7_75t_L, 282.582, 77.220
   scheduler, spare_scheduler_g157, AOI21x1_ASAP7_75t_L, 286.200, 75.060
   scheduler, spare_scheduler_g158, AOI21x1_ASAP7_75t_L, 284.688, 76.410
   scheduler, spare_scheduler_g159, AOI21x1_ASAP7_75t_L, 285.768, 75.600
   scheduler, spare_scheduler_g16, INVx2_ASAP7_75t_L, 280.530, 76.140
   scheduler, spare_scheduler_g160, AOI21x1_ASAP7_75t_L, 285.120, 76.410
   scheduler, spare_scheduler_g161, AOI21x1_ASAP7_75t_L, 285.660, 75.330
   scheduler, spare_scheduler_g162, AOI21x1_ASAP7_75t_L, 286.092, 75.330
   scheduler, spare_scheduler_g163, AOI21x1_ASAP7_75t_L, 284.634, 76.140
   scheduler, spare_scheduler_g164, OAI21x1_ASAP7_75t_L, 286.200, 75.600
   scheduler, spare_scheduler_g165, OAI21x1_ASAP7_75t_L, 285.066, 76.140
   scheduler, spare_scheduler_g166, OAI21x1_ASAP7_75t_L, 284.418, 76.680
   scheduler, spare_scheduler_g167, OAI21x1_ASAP7_75t_L, 286.686, 75.060
   scheduler, spare_scheduler_g168, OAI21x1_ASAP7_75t_L, 285.498, 76.140
   scheduler, spare_scheduler_g169, OAI21x1_ASAP7_75t_L, 285.930, 76.140
   scheduler, spare_scheduler_g17, INVx2_ASAP7_75t_L, 281.556, 75.600
   scheduler, spare_scheduler_g170, OAI21x1_ASAP7_75t_L, 285.930, 75.870
   scheduler, spare_scheduler_g171, OAI21x1_ASAP7_75t_L, 286.362, 75.870
   scheduler, spare_scheduler_g172, OAI21x1_ASAP7_75t_L, 286.362, 76.140
   scheduler, spare_scheduler_g173, OAI21x1_ASAP7_75t_L, 284.418, 76.950
   scheduler, spare_scheduler_g174, OAI21x1_ASAP7_75t_L, 286.794, 75.870
   scheduler, spare_scheduler_g175, OAI21x1_ASAP7_75t_L, 285.120, 77.220
   scheduler, spare_scheduler_g176, OAI21x1_ASAP7_75t_L, 285.552, 76.410
   scheduler, spare_scheduler_g177, OAI21x1_ASAP7_75t_L, 284.850, 76.950
   scheduler, spare_scheduler_g178, OAI21x1_ASAP7_75t_L, 287.766, 75.060
   scheduler, spare_scheduler_g179, OAI21x1_ASAP7_75t_L, 287.226, 75.870
   scheduler, spare_scheduler_g18, INVx2_ASAP7_75t_L, 280.152, 75.330
   scheduler, spare_scheduler_g180, OAI21x1_ASAP7_75t_L, 286.632, 75.600
   scheduler, spare_scheduler_g181, OAI21x1_ASAP7_75t_L, 288.360, 76.410
   scheduler, spare_scheduler_g182, OAI21x1_ASAP7_75t_L, 284.850, 76.680
   scheduler, spare_scheduler_g183, OAI21x1_ASAP7_75t_L, 285.282, 76.680
   scheduler, spare_scheduler_g184, AO22x1_ASAP7_75t_L, 284.904, 78.840
   scheduler, spare_scheduler_g185, AO22x1_ASAP7_75t_L, 283.662, 77.490
   scheduler, spare_scheduler_g186, AO22x1_ASAP7_75t_L, 285.552, 77.760
   scheduler, spare_scheduler_g187, AO22x1_ASAP7_75t_L, 284.148, 77.490
   scheduler, spare_scheduler_g188, AO22x1_ASAP7_75t_L, 284.634, 77.490
   scheduler, spare_scheduler_g189, AO22x1_ASAP7_75t_L, 285.282, 76.950
   scheduler, spare_scheduler_g19, INVx2_ASAP7_75t_L, 281.394, 75.870
   scheduler, spare_scheduler_g190, AO22x1_ASAP7_75t_L, 286.794, 76.140
   scheduler, spare_scheduler_g191, AO22x1_ASAP7_75t_L, 285.822, 78.570
   scheduler, spare_scheduler_g192, AO22x1_ASAP7_75t_L, 285.768, 76.950
   scheduler, spare_scheduler_g193, AO22x1_ASAP7_75t_L, 285.984, 76.410
   scheduler, spare_scheduler_g194, AO22x1_ASAP7_75t_L, 286.470, 76.410
   scheduler, spare_scheduler_g195, AO22x1_ASAP7_75t_L, 285.714, 76.680
   scheduler, spare_scheduler_g196, AO22x1_ASAP7_75t_L, 286.200, 76.680
   scheduler, spare_scheduler_g197, AO22x1_ASAP7_75t_L, 286.740, 76.950
   scheduler, spare_scheduler_g198, AO22x1_ASAP7_75t_L, 287.226, 76.950
   scheduler, spare_scheduler_g199, AO22x1_ASAP7_75t_L, 287.928, 75.870
   scheduler, spare_scheduler_g20, INVx2_ASAP7_75t_L, 280.962, 75.870
   scheduler, spare_scheduler_g200, AO22x1_ASAP7_75t_L, 286.200, 77.220
   scheduler, spare_scheduler_g201, AO22x1_ASAP7_75t_L, 289.062, 77.490
   scheduler, spare_scheduler_g202, AO22x1_ASAP7_75t_L, 286.254, 76.950
   scheduler, spare_scheduler_g203, AO22x1_ASAP7_75t_L, 287.280, 76.140
   scheduler, spare_scheduler_g21, INVx2_ASAP7_75t_L, 281.610, 76.950
   scheduler, spare_scheduler_g22, INVx2_ASAP7_75t_L, 281.070, 76.410
   scheduler, spare_scheduler_g23, INVx2_ASAP7_75t_L, 281.772, 75.600
   scheduler, spare_scheduler_g24, INVx2_ASAP7_75t_L, 281.880, 75.330
   scheduler, spare_scheduler_g25, INVx2_ASAP7_75t_L, 281.286, 76.410
   scheduler, spare_scheduler_g26, INVx2_ASAP7_75t_L, 282.096, 75.330
   scheduler, spare_scheduler_g27, INVx2_ASAP7_75t_L, 283.068, 75.600
   scheduler, spare_scheduler_g28, INVx2_ASAP7_75t_L, 281.178, 75.870
   scheduler, spare_scheduler_g29, INVx2_ASAP7_75t_L, 281.556, 76.680
   scheduler, spare_scheduler_g30, INVx2_ASAP7_75t_L, 281.502, 76.410
   scheduler, spare_scheduler_g31, INVx2_ASAP7_75t_L, 281.394, 76.140
   scheduler, spare_scheduler_g32, INVx2_ASAP7_75t_L, 281.718, 76.410
   scheduler, spare_scheduler_g33, INVx2_ASAP7_75t_L, 281.124, 75.600
   scheduler, spare_scheduler_g34, INVx2_ASAP7_75t_L, 281.934, 76.410
   scheduler, spare_scheduler_g35, INVx2_ASAP7_75t_L, 281.610, 75.870
   scheduler, spare_scheduler_g36, INVx2_ASAP7_75t_L, 282.150, 76.410
   scheduler, spare_scheduler_g37, INVx2_ASAP7_75t_L, 281.826, 76.140
   scheduler, spare_scheduler_g38, INVx2_ASAP7_75t_L, 281.826, 75.870
   scheduler, spare_scheduler_g39, BUFx2_ASAP7_75t_L, 281.826, 76.950
   scheduler, spare_scheduler_g40, BUFx2_ASAP7_75t_L, 281.934, 77.760
   scheduler, spare_scheduler_g41, BUFx2_ASAP7_75t_L, 282.420, 76.950
   scheduler, spare_scheduler_g42, BUFx2_ASAP7_75t_L, 281.988, 76.680
   scheduler, spare_scheduler_g43, BUFx2_ASAP7_75t_L, 282.366, 76.410
   scheduler, spare_scheduler_g44, BUFx2_ASAP7_75t_L, 282.744, 77.760
   scheduler, spare_scheduler_g45, NAND2x1_ASAP7_75t_L, 281.502, 74.790
   scheduler, spare_scheduler_g46, NAND2x1_ASAP7_75t_L, 282.312, 74.790
   scheduler, spare_scheduler_g47, NAND2x1_ASAP7_75t_L, 283.068, 74.520
   scheduler, spare_scheduler_g48, NAND2x1_ASAP7_75t_L, 283.392, 74.520
   scheduler, spare_scheduler_g49, NAND2x1_ASAP7_75t_L, 282.636, 74.790
   scheduler, spare_scheduler_g50, NAND2x1_ASAP7_75t_L, 282.960, 74.790
   scheduler, spare_scheduler_g51, NAND2x1_ASAP7_75t_L, 283.284, 74.790
   scheduler, spare_scheduler_g52, NAND2x1_ASAP7_75t_L, 282.852, 75.330
   scheduler, spare_scheduler_g53, NAND2x1_ASAP7_75t_L, 282.258, 76.680
   scheduler, spare_scheduler_g54, NAND2x1_ASAP7_75t_L, 282.366, 75.870
   scheduler, spare_scheduler_g55, NAND2x1_ASAP7_75t_L, 282.690, 75.870
   scheduler, spare_scheduler_g56, NAND2x1_ASAP7_75t_L, 284.256, 74.520
   scheduler, spare_scheduler_g57, NAND2x1_ASAP7_75t_L, 284.580, 74.520
   scheduler, spare_scheduler_g58, NAND2x1_ASAP7_75t_L, 283.608, 74.790
   scheduler, spare_scheduler_g59, NAND2x1_ASAP7_75t_L, 283.932, 74.790
   scheduler, spare_scheduler_g60, NAND2x1_ASAP7_75t_L, 281.826, 74.790
   scheduler, spare_scheduler_g61, NAND2x1_ASAP7_75t_L, 282.420, 75.060
   scheduler, spare_scheduler_g62, NAND2x1_ASAP7_75t_L, 283.284, 75.600
   scheduler, spare_scheduler_g63, NAND2x1_ASAP7_75t_L, 282.744, 75.600
   scheduler, spare_scheduler_g64, NAND2x1_ASAP7_75t_L, 282.042, 75.870
   scheduler, spare_scheduler_g65, NAND3x1_ASAP7_75t_L, 288.792, 76.410
   scheduler, spare_scheduler_g66, NAND3x1_ASAP7_75t_L, 289.548, 77.490
   scheduler, spare_scheduler_g67, NAND3x1_ASAP7_75t_L, 286.740, 76.680
   scheduler, spare_scheduler_g68, NAND3x1_ASAP7_75t_L, 287.982, 77.760
   scheduler, spare_scheduler_g69, NAND3x1_ASAP7_75t_L, 286.254, 78.030
   scheduler, spare_scheduler_g70, NOR2x1_ASAP7_75t_L, 281.988, 75.600
   scheduler, spare_scheduler_g71, NOR2x1_ASAP7_75t_L, 283.608, 75.600
   scheduler, spare_scheduler_g72, NOR2x1_ASAP7_75t_L, 283.176, 75.330
   scheduler, spare_scheduler_g73, NOR2x1_ASAP7_75t_L, 283.500, 75.330
   scheduler, spare_scheduler_g74, NOR2x1_ASAP7_75t_L, 283.824, 75.330
   scheduler, spare_scheduler_g75, NOR2x1_ASAP7_75t_L, 282.420, 75.600
   scheduler, spare_scheduler_g76, NOR2x1_ASAP7_75t_L, 282.042, 76.140
   scheduler, spare_scheduler_g77, NOR2x1_ASAP7_75t_L, 282.312, 75.330
   scheduler, spare_scheduler_g78, NOR2x1_ASAP7_75t_L, 283.986, 75.870
   scheduler, spare_scheduler_g79, NOR2x1_ASAP7_75t_L, 283.554, 76.680
   scheduler, spare_scheduler_g80, NOR2x1_ASAP7_75t_L, 283.878, 76.680
   scheduler, spare_scheduler_g81, NOR2x1_ASAP7_75t_L, 284.310, 75.870
   scheduler, spare_scheduler_g82, NOR2x1_ASAP7_75t_L, 283.014, 75.870
   scheduler, spare_scheduler_g83, NOR2x1_ASAP7_75t_L, 282.744, 75.060
   scheduler, spare_scheduler_g84, NOR2x1_ASAP7_75t_L, 282.690, 76.950
   scheduler, spare_scheduler_g85, NOR2x1_ASAP7_75t_L, 283.068, 75.060
   scheduler, spare_scheduler_g86, NOR2x1_ASAP7_75t_L, 283.014, 76.950
   scheduler, spare_scheduler_g87, NOR2x1_ASAP7_75t_L, 282.582, 76.680
   scheduler, spare_scheduler_g88, NOR2x1_ASAP7_75t_L, 282.636, 76.410
   scheduler, spare_scheduler_g89, NOR2x1_ASAP7_75t_L, 283.338, 76.950
   scheduler, spare_scheduler_g90, NOR2x1_ASAP7_75t_L, 282.906, 76.680
   scheduler, spare_scheduler_g91, NOR2x1_ASAP7_75t_L, 283.392, 75.060
   scheduler, spare_scheduler_g92, NOR2x1_ASAP7_75t_L, 284.256, 74.790
   scheduler, spare_scheduler_g93, NOR2x1_ASAP7_75t_L, 280.692, 75.330
   scheduler, spare_scheduler_g94, NOR2x1_ASAP7_75t_L, 283.662, 76.950
   scheduler, spare_scheduler_g95, NOR2x1_ASAP7_75t_L, 283.014, 76.140
   scheduler, spare_scheduler_g96, NOR2x1_ASAP7_75t_L, 284.580, 74.790
   scheduler, spare_scheduler_g97, NOR2x1_ASAP7_75t_L, 281.556, 75.330
   scheduler, spare_scheduler_g98, NOR2x1_ASAP7_75t_L, 283.716, 75.060
   scheduler, spare_scheduler_g99, NOR2x1_ASAP7_75t_L, 283.338, 75.870
   scheduler, spare_scheduler_tie, TIELOx1_ASAP7_75t_L, 280.368, 76.140
