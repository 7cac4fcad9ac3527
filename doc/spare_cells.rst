.. Written by scripts/spare_list.py from 14_final.def; do not edit.

.. csv-table:: Spare cells
   :header: Cluster, Instance, Master, x (um), y (um)

   c00_00, spare_c00_00_f0, SDFHx1_ASAP7_75t_L, 12.690, 12.150
   c00_00, spare_c00_00_f1, SDFHx1_ASAP7_75t_L, 12.798, 12.420
   c00_00, spare_c00_00_g00, INVx2_ASAP7_75t_L, 11.556, 12.690
   c00_00, spare_c00_00_g01, BUFx2_ASAP7_75t_L, 11.286, 12.690
   c00_00, spare_c00_00_g02, NAND2x1_ASAP7_75t_L, 11.880, 12.420
   c00_00, spare_c00_00_g03, NAND3x1_ASAP7_75t_L, 12.204, 12.420
   c00_00, spare_c00_00_g04, NOR2x1_ASAP7_75t_L, 12.582, 12.690
   c00_00, spare_c00_00_g05, NOR3x1_ASAP7_75t_L, 12.096, 12.150
   c00_00, spare_c00_00_g06, AOI21x1_ASAP7_75t_L, 11.232, 12.150
   c00_00, spare_c00_00_g07, OAI21x1_ASAP7_75t_L, 11.664, 12.150
   c00_00, spare_c00_00_g08, AO22x1_ASAP7_75t_L, 11.232, 12.420
   c00_00, spare_c00_00_g09, OA22x2_ASAP7_75t_L, 12.042, 12.690
   c00_00, spare_c00_00_g10, XOR2x1_ASAP7_75t_L, 12.906, 12.690
   c00_00, spare_c00_00_g11, XNOR2x1_ASAP7_75t_L, 12.258, 11.880
   c00_00, spare_c00_00_g12, MAJx2_ASAP7_75t_L, 11.772, 11.880
   c00_00, spare_c00_00_tie, TIELOx1_ASAP7_75t_L, 11.718, 12.420
   c00_01, spare_c00_01_f0, SDFHx1_ASAP7_75t_L, 12.690, 37.260
   c00_01, spare_c00_01_f1, SDFHx1_ASAP7_75t_L, 12.744, 37.530
   c00_01, spare_c00_01_g00, INVx2_ASAP7_75t_L, 11.448, 36.990
   c00_01, spare_c00_01_g01, BUFx2_ASAP7_75t_L, 10.854, 36.990
   c00_01, spare_c00_01_g02, NAND2x1_ASAP7_75t_L, 11.664, 36.990
   c00_01, spare_c00_01_g03, NAND3x1_ASAP7_75t_L, 12.096, 37.260
   c00_01, spare_c00_01_g04, NOR2x1_ASAP7_75t_L, 11.124, 36.990
   c00_01, spare_c00_01_g05, NOR3x1_ASAP7_75t_L, 12.042, 36.720
   c00_01, spare_c00_01_g06, AOI21x1_ASAP7_75t_L, 11.448, 37.260
   c00_01, spare_c00_01_g07, OAI21x1_ASAP7_75t_L, 11.448, 36.720
   c00_01, spare_c00_01_g08, AO22x1_ASAP7_75t_L, 11.340, 37.530
   c00_01, spare_c00_01_g09, OA22x2_ASAP7_75t_L, 12.204, 37.530
   c00_01, spare_c00_01_g10, XOR2x1_ASAP7_75t_L, 12.636, 36.990
   c00_01, spare_c00_01_g11, XNOR2x1_ASAP7_75t_L, 11.988, 36.990
   c00_01, spare_c00_01_g12, MAJx2_ASAP7_75t_L, 10.962, 36.720
   c00_01, spare_c00_01_tie, TIELOx1_ASAP7_75t_L, 10.962, 37.260
   c00_02, spare_c00_02_f0, SDFHx1_ASAP7_75t_L, 12.744, 62.100
   c00_02, spare_c00_02_f1, SDFHx1_ASAP7_75t_L, 13.392, 62.370
   c00_02, spare_c00_02_g00, INVx2_ASAP7_75t_L, 11.610, 62.100
   c00_02, spare_c00_02_g01, BUFx2_ASAP7_75t_L, 10.854, 61.830
   c00_02, spare_c00_02_g02, NAND2x1_ASAP7_75t_L, 11.124, 61.830
   c00_02, spare_c00_02_g03, NAND3x1_ASAP7_75t_L, 12.150, 62.100
   c00_02, spare_c00_02_g04, NOR2x1_ASAP7_75t_L, 11.448, 61.830
   c00_02, spare_c00_02_g05, NOR3x1_ASAP7_75t_L, 12.960, 61.830
   c00_02, spare_c00_02_g06, AOI21x1_ASAP7_75t_L, 10.962, 62.370
   c00_02, spare_c00_02_g07, OAI21x1_ASAP7_75t_L, 11.880, 61.830
   c00_02, spare_c00_02_g08, AO22x1_ASAP7_75t_L, 11.448, 62.370
   c00_02, spare_c00_02_g09, OA22x2_ASAP7_75t_L, 10.800, 62.100
   c00_02, spare_c00_02_g10, XOR2x1_ASAP7_75t_L, 12.042, 62.370
   c00_02, spare_c00_02_g11, XNOR2x1_ASAP7_75t_L, 12.312, 61.830
   c00_02, spare_c00_02_g12, MAJx2_ASAP7_75t_L, 12.906, 62.370
   c00_02, spare_c00_02_tie, TIELOx1_ASAP7_75t_L, 11.988, 62.100
   c00_03, spare_c00_03_f0, SDFHx1_ASAP7_75t_L, 12.312, 86.940
   c00_03, spare_c00_03_f1, SDFHx1_ASAP7_75t_L, 12.474, 87.210
   c00_03, spare_c00_03_g00, INVx2_ASAP7_75t_L, 11.502, 86.940
   c00_03, spare_c00_03_g01, BUFx2_ASAP7_75t_L, 11.664, 86.670
   c00_03, spare_c00_03_g02, NAND2x1_ASAP7_75t_L, 11.178, 86.940
   c00_03, spare_c00_03_g03, NAND3x1_ASAP7_75t_L, 13.338, 87.750
   c00_03, spare_c00_03_g04, NOR2x1_ASAP7_75t_L, 11.664, 87.210
   c00_03, spare_c00_03_g05, NOR3x1_ASAP7_75t_L, 12.150, 86.670
   c00_03, spare_c00_03_g06, AOI21x1_ASAP7_75t_L, 11.016, 87.210
   c00_03, spare_c00_03_g07, OAI21x1_ASAP7_75t_L, 11.016, 87.480
   c00_03, spare_c00_03_g08, AO22x1_ASAP7_75t_L, 11.988, 87.210
   c00_03, spare_c00_03_g09, OA22x2_ASAP7_75t_L, 11.718, 86.940
   c00_03, spare_c00_03_g10, XOR2x1_ASAP7_75t_L, 12.960, 87.480
   c00_03, spare_c00_03_g11, XNOR2x1_ASAP7_75t_L, 13.608, 87.480
   c00_03, spare_c00_03_g12, MAJx2_ASAP7_75t_L, 11.178, 86.670
   c00_03, spare_c00_03_tie, TIELOx1_ASAP7_75t_L, 11.934, 86.670
   c00_04, spare_c00_04_f0, SDFHx1_ASAP7_75t_L, 11.718, 111.780
   c00_04, spare_c00_04_f1, SDFHx1_ASAP7_75t_L, 12.096, 112.050
   c00_04, spare_c00_04_g00, INVx2_ASAP7_75t_L, 11.448, 112.050
   c00_04, spare_c00_04_g01, BUFx2_ASAP7_75t_L, 9.882, 112.050
   c00_04, spare_c00_04_g02, NAND2x1_ASAP7_75t_L, 12.420, 112.320
   c00_04, spare_c00_04_g03, NAND3x1_ASAP7_75t_L, 12.798, 112.320
   c00_04, spare_c00_04_g04, NOR2x1_ASAP7_75t_L, 10.584, 112.860
   c00_04, spare_c00_04_g05, NOR3x1_ASAP7_75t_L, 13.392, 112.320
   c00_04, spare_c00_04_g06, AOI21x1_ASAP7_75t_L, 9.828, 112.320
   c00_04, spare_c00_04_g07, OAI21x1_ASAP7_75t_L, 10.476, 112.320
   c00_04, spare_c00_04_g08, AO22x1_ASAP7_75t_L, 11.394, 112.320
   c00_04, spare_c00_04_g09, OA22x2_ASAP7_75t_L, 13.446, 112.050
   c00_04, spare_c00_04_g10, XOR2x1_ASAP7_75t_L, 9.774, 112.860
   c00_04, spare_c00_04_g11, XNOR2x1_ASAP7_75t_L, 11.394, 112.860
   c00_04, spare_c00_04_g12, MAJx2_ASAP7_75t_L, 10.908, 112.860
   c00_04, spare_c00_04_tie, TIELOx1_ASAP7_75t_L, 11.232, 112.320
   c00_05, spare_c00_05_f0, SDFHx1_ASAP7_75t_L, 12.744, 137.430
   c00_05, spare_c00_05_f1, SDFHx1_ASAP7_75t_L, 12.744, 137.160
   c00_05, spare_c00_05_g00, INVx2_ASAP7_75t_L, 12.204, 136.890
   c00_05, spare_c00_05_g01, BUFx2_ASAP7_75t_L, 11.232, 136.890
   c00_05, spare_c00_05_g02, NAND2x1_ASAP7_75t_L, 11.718, 136.890
   c00_05, spare_c00_05_g03, NAND3x1_ASAP7_75t_L, 12.150, 137.430
   c00_05, spare_c00_05_g04, NOR2x1_ASAP7_75t_L, 10.908, 136.890
   c00_05, spare_c00_05_g05, NOR3x1_ASAP7_75t_L, 12.150, 137.160
   c00_05, spare_c00_05_g06, AOI21x1_ASAP7_75t_L, 10.800, 137.430
   c00_05, spare_c00_05_g07, OAI21x1_ASAP7_75t_L, 10.800, 137.160
   c00_05, spare_c00_05_g08, AO22x1_ASAP7_75t_L, 11.664, 137.430
   c00_05, spare_c00_05_g09, OA22x2_ASAP7_75t_L, 11.178, 137.700
   c00_05, spare_c00_05_g10, XOR2x1_ASAP7_75t_L, 12.366, 137.700
   c00_05, spare_c00_05_g11, XNOR2x1_ASAP7_75t_L, 11.502, 137.160
   c00_05, spare_c00_05_g12, MAJx2_ASAP7_75t_L, 12.420, 136.890
   c00_05, spare_c00_05_tie, TIELOx1_ASAP7_75t_L, 12.042, 136.890
   c00_06, spare_c00_06_f0, SDFHx1_ASAP7_75t_L, 17.334, 149.850
   c00_06, spare_c00_06_f1, SDFHx1_ASAP7_75t_L, 17.442, 153.630
   c00_06, spare_c00_06_g00, INVx2_ASAP7_75t_L, 11.232, 162.270
   c00_06, spare_c00_06_g01, BUFx2_ASAP7_75t_L, 12.690, 161.730
   c00_06, spare_c00_06_g02, NAND2x1_ASAP7_75t_L, 12.204, 162.270
   c00_06, spare_c00_06_g03, NAND3x1_ASAP7_75t_L, 12.744, 162.270
   c00_06, spare_c00_06_g04, NOR2x1_ASAP7_75t_L, 11.826, 162.270
   c00_06, spare_c00_06_g05, NOR3x1_ASAP7_75t_L, 12.096, 161.730
   c00_06, spare_c00_06_g06, AOI21x1_ASAP7_75t_L, 11.178, 162.540
   c00_06, spare_c00_06_g07, OAI21x1_ASAP7_75t_L, 11.178, 161.730
   c00_06, spare_c00_06_g08, AO22x1_ASAP7_75t_L, 11.286, 162.000
   c00_06, spare_c00_06_g09, OA22x2_ASAP7_75t_L, 12.096, 162.540
   c00_06, spare_c00_06_g10, XOR2x1_ASAP7_75t_L, 13.122, 161.730
   c00_06, spare_c00_06_g11, XNOR2x1_ASAP7_75t_L, 12.312, 162.000
   c00_06, spare_c00_06_g12, MAJx2_ASAP7_75t_L, 11.610, 161.730
   c00_06, spare_c00_06_tie, TIELOx1_ASAP7_75t_L, 11.664, 162.540
   c01_00, spare_c01_00_f0, SDFHx1_ASAP7_75t_L, 42.120, 11.880
   c01_00, spare_c01_00_f1, SDFHx1_ASAP7_75t_L, 41.904, 12.150
   c01_00, spare_c01_00_g00, INVx2_ASAP7_75t_L, 41.202, 12.960
   c01_00, spare_c01_00_g01, BUFx2_ASAP7_75t_L, 41.742, 12.420
   c01_00, spare_c01_00_g02, NAND2x1_ASAP7_75t_L, 41.580, 11.880
   c01_00, spare_c01_00_g03, NAND3x1_ASAP7_75t_L, 41.958, 12.690
   c01_00, spare_c01_00_g04, NOR2x1_ASAP7_75t_L, 41.580, 12.150
   c01_00, spare_c01_00_g05, NOR3x1_ASAP7_75t_L, 42.012, 12.420
   c01_00, spare_c01_00_g06, AOI21x1_ASAP7_75t_L, 41.526, 12.690
   c01_00, spare_c01_00_g07, OAI21x1_ASAP7_75t_L, 41.148, 11.880
   c01_00, spare_c01_00_g08, AO22x1_ASAP7_75t_L, 41.580, 12.960
   c01_00, spare_c01_00_g09, OA22x2_ASAP7_75t_L, 41.634, 11.610
   c01_00, spare_c01_00_g10, XOR2x1_ASAP7_75t_L, 41.094, 12.420
   c01_00, spare_c01_00_g11, XNOR2x1_ASAP7_75t_L, 42.066, 12.960
   c01_00, spare_c01_00_g12, MAJx2_ASAP7_75t_L, 41.094, 12.150
   c01_00, spare_c01_00_tie, TIELOx1_ASAP7_75t_L, 41.418, 12.960
   c01_01, spare_c01_01_f0, SDFHx1_ASAP7_75t_L, 44.982, 43.200
   c01_01, spare_c01_01_f1, SDFHx1_ASAP7_75t_L, 44.064, 38.340
   c01_01, spare_c01_01_g00, INVx2_ASAP7_75t_L, 41.904, 36.990
   c01_01, spare_c01_01_g01, BUFx2_ASAP7_75t_L, 42.066, 37.260
   c01_01, spare_c01_01_g02, NAND2x1_ASAP7_75t_L, 41.580, 36.720
   c01_01, spare_c01_01_g03, NAND3x1_ASAP7_75t_L, 42.336, 37.260
   c01_01, spare_c01_01_g04, NOR2x1_ASAP7_75t_L, 41.472, 37.800
   c01_01, spare_c01_01_g05, NOR3x1_ASAP7_75t_L, 42.930, 37.260
   c01_01, spare_c01_01_g06, AOI21x1_ASAP7_75t_L, 41.148, 36.450
   c01_01, spare_c01_01_g07, OAI21x1_ASAP7_75t_L, 42.984, 37.530
   c01_01, spare_c01_01_g08, AO22x1_ASAP7_75t_L, 41.418, 36.990
   c01_01, spare_c01_01_g09, OA22x2_ASAP7_75t_L, 41.850, 37.800
   c01_01, spare_c01_01_g10, XOR2x1_ASAP7_75t_L, 41.958, 36.450
   c01_01, spare_c01_01_g11, XNOR2x1_ASAP7_75t_L, 41.904, 36.720
   c01_01, spare_c01_01_g12, MAJx2_ASAP7_75t_L, 42.120, 36.990
   c01_01, spare_c01_01_tie, TIELOx1_ASAP7_75t_L, 41.526, 37.530
   c01_02, spare_c01_02_f0, SDFHx1_ASAP7_75t_L, 34.506, 62.100
   c01_02, spare_c01_02_f1, SDFHx1_ASAP7_75t_L, 35.856, 62.100
   c01_02, spare_c01_02_g00, INVx2_ASAP7_75t_L, 36.720, 61.830
   c01_02, spare_c01_02_g01, BUFx2_ASAP7_75t_L, 36.450, 61.830
   c01_02, spare_c01_02_g02, NAND2x1_ASAP7_75t_L, 36.504, 62.370
   c01_02, spare_c01_02_g03, NAND3x1_ASAP7_75t_L, 36.720, 62.640
   c01_02, spare_c01_02_g04, NOR2x1_ASAP7_75t_L, 35.964, 61.830
   c01_02, spare_c01_02_g05, NOR3x1_ASAP7_75t_L, 37.044, 61.830
   c01_02, spare_c01_02_g06, AOI21x1_ASAP7_75t_L, 36.072, 62.640
   c01_02, spare_c01_02_g07, OAI21x1_ASAP7_75t_L, 37.206, 62.100
   c01_02, spare_c01_02_g08, AO22x1_ASAP7_75t_L, 36.018, 62.370
   c01_02, spare_c01_02_g09, OA22x2_ASAP7_75t_L, 37.746, 61.830
   c01_02, spare_c01_02_g10, XOR2x1_ASAP7_75t_L, 37.638, 62.100
   c01_02, spare_c01_02_g11, XNOR2x1_ASAP7_75t_L, 36.828, 62.370
   c01_02, spare_c01_02_g12, MAJx2_ASAP7_75t_L, 35.532, 62.370
   c01_02, spare_c01_02_tie, TIELOx1_ASAP7_75t_L, 36.288, 61.830
   c01_03, spare_c01_03_f0, SDFHx1_ASAP7_75t_L, 34.830, 88.020
   c01_03, spare_c01_03_f1, SDFHx1_ASAP7_75t_L, 34.830, 87.750
   c01_03, spare_c01_03_g00, INVx2_ASAP7_75t_L, 37.044, 87.750
   c01_03, spare_c01_03_g01, BUFx2_ASAP7_75t_L, 37.314, 86.940
   c01_03, spare_c01_03_g02, NAND2x1_ASAP7_75t_L, 36.990, 86.940
   c01_03, spare_c01_03_g03, NAND3x1_ASAP7_75t_L, 36.990, 88.020
   c01_03, spare_c01_03_g04, NOR2x1_ASAP7_75t_L, 36.990, 87.210
   c01_03, spare_c01_03_g05, NOR3x1_ASAP7_75t_L, 37.530, 87.480
   c01_03, spare_c01_03_g06, AOI21x1_ASAP7_75t_L, 37.044, 87.480
   c01_03, spare_c01_03_g07, OAI21x1_ASAP7_75t_L, 35.586, 87.210
   c01_03, spare_c01_03_g08, AO22x1_ASAP7_75t_L, 36.018, 87.210
   c01_03, spare_c01_03_g09, OA22x2_ASAP7_75t_L, 37.692, 86.940
   c01_03, spare_c01_03_g10, XOR2x1_ASAP7_75t_L, 37.584, 88.020
   c01_03, spare_c01_03_g11, XNOR2x1_ASAP7_75t_L, 36.342, 86.940
   c01_03, spare_c01_03_g12, MAJx2_ASAP7_75t_L, 36.072, 87.480
   c01_03, spare_c01_03_tie, TIELOx1_ASAP7_75t_L, 36.504, 87.210
   c01_04, spare_c01_04_f0, SDFHx1_ASAP7_75t_L, 38.232, 112.050
   c01_04, spare_c01_04_f1, SDFHx1_ASAP7_75t_L, 37.692, 112.320
   c01_04, spare_c01_04_g00, INVx2_ASAP7_75t_L, 37.206, 112.590
   c01_04, spare_c01_04_g01, BUFx2_ASAP7_75t_L, 36.612, 112.590
   c01_04, spare_c01_04_g02, NAND2x1_ASAP7_75t_L, 36.882, 112.590
   c01_04, spare_c01_04_g03, NAND3x1_ASAP7_75t_L, 36.990, 112.050
   c01_04, spare_c01_04_g04, NOR2x1_ASAP7_75t_L, 36.666, 112.050
   c01_04, spare_c01_04_g05, NOR3x1_ASAP7_75t_L, 37.746, 112.860
   c01_04, spare_c01_04_g06, AOI21x1_ASAP7_75t_L, 37.908, 112.590
   c01_04, spare_c01_04_g07, OAI21x1_ASAP7_75t_L, 36.234, 112.050
   c01_04, spare_c01_04_g08, AO22x1_ASAP7_75t_L, 37.422, 112.590
   c01_04, spare_c01_04_g09, OA22x2_ASAP7_75t_L, 36.828, 111.780
   c01_04, spare_c01_04_g10, XOR2x1_ASAP7_75t_L, 37.584, 112.050
   c01_04, spare_c01_04_g11, XNOR2x1_ASAP7_75t_L, 36.180, 111.780
   c01_04, spare_c01_04_g12, MAJx2_ASAP7_75t_L, 38.340, 112.590
   c01_04, spare_c01_04_tie, TIELOx1_ASAP7_75t_L, 36.720, 112.320
   c01_05, spare_c01_05_f0, SDFHx1_ASAP7_75t_L, 42.228, 137.160
   c01_05, spare_c01_05_f1, SDFHx1_ASAP7_75t_L, 42.282, 137.430
   c01_05, spare_c01_05_g00, INVx2_ASAP7_75t_L, 41.742, 137.160
   c01_05, spare_c01_05_g01, BUFx2_ASAP7_75t_L, 41.958, 137.160
   c01_05, spare_c01_05_g02, NAND2x1_ASAP7_75t_L, 41.364, 136.890
   c01_05, spare_c01_05_g03, NAND3x1_ASAP7_75t_L, 42.822, 136.890
   c01_05, spare_c01_05_g04, NOR2x1_ASAP7_75t_L, 41.796, 136.890
   c01_05, spare_c01_05_g05, NOR3x1_ASAP7_75t_L, 41.148, 137.160
   c01_05, spare_c01_05_g06, AOI21x1_ASAP7_75t_L, 41.148, 136.620
   c01_05, spare_c01_05_g07, OAI21x1_ASAP7_75t_L, 41.148, 137.430
   c01_05, spare_c01_05_g08, AO22x1_ASAP7_75t_L, 41.148, 136.350
   c01_05, spare_c01_05_g09, OA22x2_ASAP7_75t_L, 42.120, 136.890
   c01_05, spare_c01_05_g10, XOR2x1_ASAP7_75t_L, 41.634, 137.430
   c01_05, spare_c01_05_g11, XNOR2x1_ASAP7_75t_L, 42.066, 136.620
   c01_05, spare_c01_05_g12, MAJx2_ASAP7_75t_L, 41.580, 136.620
   c01_05, spare_c01_05_tie, TIELOx1_ASAP7_75t_L, 42.660, 136.890
   c01_06, spare_c01_06_f0, SDFHx1_ASAP7_75t_L, 42.120, 161.730
   c01_06, spare_c01_06_f1, SDFHx1_ASAP7_75t_L, 42.336, 162.000
   c01_06, spare_c01_06_g00, INVx2_ASAP7_75t_L, 41.634, 162.000
   c01_06, spare_c01_06_g01, BUFx2_ASAP7_75t_L, 41.310, 161.730
   c01_06, spare_c01_06_g02, NAND2x1_ASAP7_75t_L, 41.850, 162.810
   c01_06, spare_c01_06_g03, NAND3x1_ASAP7_75t_L, 41.472, 162.540
   c01_06, spare_c01_06_g04, NOR2x1_ASAP7_75t_L, 41.850, 162.000
   c01_06, spare_c01_06_g05, NOR3x1_ASAP7_75t_L, 41.742, 162.270
   c01_06, spare_c01_06_g06, AOI21x1_ASAP7_75t_L, 41.256, 162.810
   c01_06, spare_c01_06_g07, OAI21x1_ASAP7_75t_L, 41.202, 162.000
   c01_06, spare_c01_06_g08, AO22x1_ASAP7_75t_L, 42.174, 162.810
   c01_06, spare_c01_06_g09, OA22x2_ASAP7_75t_L, 41.580, 161.730
   c01_06, spare_c01_06_g10, XOR2x1_ASAP7_75t_L, 42.606, 162.540
   c01_06, spare_c01_06_g11, XNOR2x1_ASAP7_75t_L, 41.634, 161.460
   c01_06, spare_c01_06_g12, MAJx2_ASAP7_75t_L, 42.498, 161.460
   c01_06, spare_c01_06_tie, TIELOx1_ASAP7_75t_L, 41.688, 162.810
   c02_00, spare_c02_00_f0, SDFHx1_ASAP7_75t_L, 53.136, 10.800
   c02_00, spare_c02_00_f1, SDFHx1_ASAP7_75t_L, 53.514, 12.150
   c02_00, spare_c02_00_g00, INVx2_ASAP7_75t_L, 53.892, 11.610
   c02_00, spare_c02_00_g01, BUFx2_ASAP7_75t_L, 53.946, 12.960
   c02_00, spare_c02_00_g02, NAND2x1_ASAP7_75t_L, 54.540, 11.610
   c02_00, spare_c02_00_g03, NAND3x1_ASAP7_75t_L, 54.270, 11.880
   c02_00, spare_c02_00_g04, NOR2x1_ASAP7_75t_L, 54.540, 13.230
   c02_00, spare_c02_00_g05, NOR3x1_ASAP7_75t_L, 53.946, 13.230
   c02_00, spare_c02_00_g06, AOI21x1_ASAP7_75t_L, 54.486, 11.340
   c02_00, spare_c02_00_g07, OAI21x1_ASAP7_75t_L, 54.108, 11.610
   c02_00, spare_c02_00_g08, AO22x1_ASAP7_75t_L, 53.784, 11.880
   c02_00, spare_c02_00_g09, OA22x2_ASAP7_75t_L, 54.378, 12.420
   c02_00, spare_c02_00_g10, XOR2x1_ASAP7_75t_L, 54.270, 12.690
   c02_00, spare_c02_00_g11, XNOR2x1_ASAP7_75t_L, 54.216, 12.960
   c02_00, spare_c02_00_g12, MAJx2_ASAP7_75t_L, 53.892, 12.420
   c02_00, spare_c02_00_tie, TIELOx1_ASAP7_75t_L, 54.108, 12.690
   c02_01, spare_c02_01_f0, SDFHx1_ASAP7_75t_L, 53.352, 36.990
   c02_01, spare_c02_01_f1, SDFHx1_ASAP7_75t_L, 53.406, 37.260
   c02_01, spare_c02_01_g00, INVx2_ASAP7_75t_L, 53.352, 38.070
   c02_01, spare_c02_01_g01, BUFx2_ASAP7_75t_L, 53.136, 37.260
   c02_01, spare_c02_01_g02, NAND2x1_ASAP7_75t_L, 53.730, 37.530
   c02_01, spare_c02_01_g03, NAND3x1_ASAP7_75t_L, 53.838, 36.450
   c02_01, spare_c02_01_g04, NOR2x1_ASAP7_75t_L, 53.892, 36.180
   c02_01, spare_c02_01_g05, NOR3x1_ASAP7_75t_L, 53.298, 36.180
   c02_01, spare_c02_01_g06, AOI21x1_ASAP7_75t_L, 53.352, 36.450
   c02_01, spare_c02_01_g07, OAI21x1_ASAP7_75t_L, 54.162, 37.800
   c02_01, spare_c02_01_g08, AO22x1_ASAP7_75t_L, 54.162, 37.530
   c02_01, spare_c02_01_g09, OA22x2_ASAP7_75t_L, 54.216, 36.180
   c02_01, spare_c02_01_g10, XOR2x1_ASAP7_75t_L, 53.082, 37.530
   c02_01, spare_c02_01_g11, XNOR2x1_ASAP7_75t_L, 53.136, 37.800
   c02_01, spare_c02_01_g12, MAJx2_ASAP7_75t_L, 53.838, 38.070
   c02_01, spare_c02_01_tie, TIELOx1_ASAP7_75t_L, 53.568, 38.070
   c02_02, spare_c02_02_f0, SDFHx1_ASAP7_75t_L, 60.318, 62.370
   c02_02, spare_c02_02_f1, SDFHx1_ASAP7_75t_L, 62.640, 62.370
   c02_02, spare_c02_02_g00, INVx2_ASAP7_75t_L, 60.588, 62.100
   c02_02, spare_c02_02_g01, BUFx2_ASAP7_75t_L, 60.534, 61.830
   c02_02, spare_c02_02_g02, NAND2x1_ASAP7_75t_L, 61.668, 62.370
   c02_02, spare_c02_02_g03, NAND3x1_ASAP7_75t_L, 61.398, 61.830
   c02_02, spare_c02_02_g04, NOR2x1_ASAP7_75t_L, 61.830, 61.560
   c02_02, spare_c02_02_g05, NOR3x1_ASAP7_75t_L, 60.804, 61.830
   c02_02, spare_c02_02_g06, AOI21x1_ASAP7_75t_L, 61.992, 61.830
   c02_02, spare_c02_02_g07, OAI21x1_ASAP7_75t_L, 62.424, 61.830
   c02_02, spare_c02_02_g08, AO22x1_ASAP7_75t_L, 62.856, 61.560
   c02_02, spare_c02_02_g09, OA22x2_ASAP7_75t_L, 61.560, 62.640
   c02_02, spare_c02_02_g10, XOR2x1_ASAP7_75t_L, 61.992, 62.370
   c02_02, spare_c02_02_g11, XNOR2x1_ASAP7_75t_L, 62.640, 62.100
   c02_02, spare_c02_02_g12, MAJx2_ASAP7_75t_L, 61.344, 61.560
   c02_02, spare_c02_02_tie, TIELOx1_ASAP7_75t_L, 60.804, 62.100
   c02_03, spare_c02_03_f0, SDFHx1_ASAP7_75t_L, 62.478, 87.210
   c02_03, spare_c02_03_f1, SDFHx1_ASAP7_75t_L, 62.964, 87.480
   c02_03, spare_c02_03_g00, INVx2_ASAP7_75t_L, 62.478, 87.480
   c02_03, spare_c02_03_g01, BUFx2_ASAP7_75t_L, 62.694, 87.480
   c02_03, spare_c02_03_g02, NAND2x1_ASAP7_75t_L, 61.560, 87.210
   c02_03, spare_c02_03_g03, NAND3x1_ASAP7_75t_L, 61.884, 87.210
   c02_03, spare_c02_03_g04, NOR2x1_ASAP7_75t_L, 60.966, 87.480
   c02_03, spare_c02_03_g05, NOR3x1_ASAP7_75t_L, 62.316, 86.670
   c02_03, spare_c02_03_g06, AOI21x1_ASAP7_75t_L, 60.966, 86.670
   c02_03, spare_c02_03_g07, OAI21x1_ASAP7_75t_L, 62.100, 86.400
   c02_03, spare_c02_03_g08, AO22x1_ASAP7_75t_L, 62.802, 86.940
   c02_03, spare_c02_03_g09, OA22x2_ASAP7_75t_L, 60.912, 86.940
   c02_03, spare_c02_03_g10, XOR2x1_ASAP7_75t_L, 62.532, 86.400
   c02_03, spare_c02_03_g11, XNOR2x1_ASAP7_75t_L, 61.776, 87.480
   c02_03, spare_c02_03_g12, MAJx2_ASAP7_75t_L, 61.668, 86.940
   c02_03, spare_c02_03_tie, TIELOx1_ASAP7_75t_L, 61.290, 87.480
   c02_04, spare_c02_04_f0, SDFHx1_ASAP7_75t_L, 62.586, 112.320
   c02_04, spare_c02_04_f1, SDFHx1_ASAP7_75t_L, 62.046, 112.050
   c02_04, spare_c02_04_g00, INVx2_ASAP7_75t_L, 61.560, 111.780
   c02_04, spare_c02_04_g01, BUFx2_ASAP7_75t_L, 60.426, 112.050
   c02_04, spare_c02_04_g02, NAND2x1_ASAP7_75t_L, 61.290, 112.320
   c02_04, spare_c02_04_g03, NAND3x1_ASAP7_75t_L, 61.830, 111.780
   c02_04, spare_c02_04_g04, NOR2x1_ASAP7_75t_L, 60.696, 112.050
   c02_04, spare_c02_04_g05, NOR3x1_ASAP7_75t_L, 62.424, 111.780
   c02_04, spare_c02_04_g06, AOI21x1_ASAP7_75t_L, 61.668, 112.320
   c02_04, spare_c02_04_g07, OAI21x1_ASAP7_75t_L, 60.372, 112.590
   c02_04, spare_c02_04_g08, AO22x1_ASAP7_75t_L, 61.560, 112.050
   c02_04, spare_c02_04_g09, OA22x2_ASAP7_75t_L, 60.966, 111.780
   c02_04, spare_c02_04_g10, XOR2x1_ASAP7_75t_L, 60.912, 112.590
   c02_04, spare_c02_04_g11, XNOR2x1_ASAP7_75t_L, 61.614, 112.860
   c02_04, spare_c02_04_g12, MAJx2_ASAP7_75t_L, 62.100, 112.320
   c02_04, spare_c02_04_tie, TIELOx1_ASAP7_75t_L, 61.560, 112.590
   c02_05, spare_c02_05_f0, SDFHx1_ASAP7_75t_L, 51.516, 133.650
   c02_05, spare_c02_05_f1, SDFHx1_ASAP7_75t_L, 53.568, 137.160
   c02_05, spare_c02_05_g00, INVx2_ASAP7_75t_L, 53.244, 137.970
   c02_05, spare_c02_05_g01, BUFx2_ASAP7_75t_L, 52.488, 137.970
   c02_05, spare_c02_05_g02, NAND2x1_ASAP7_75t_L, 52.920, 137.970
   c02_05, spare_c02_05_g03, NAND3x1_ASAP7_75t_L, 53.460, 137.970
   c02_05, spare_c02_05_g04, NOR2x1_ASAP7_75t_L, 54.270, 136.620
   c02_05, spare_c02_05_g05, NOR3x1_ASAP7_75t_L, 54.000, 136.350
   c02_05, spare_c02_05_g06, AOI21x1_ASAP7_75t_L, 53.028, 136.080
   c02_05, spare_c02_05_g07, OAI21x1_ASAP7_75t_L, 52.920, 137.700
   c02_05, spare_c02_05_g08, AO22x1_ASAP7_75t_L, 53.784, 137.430
   c02_05, spare_c02_05_g09, OA22x2_ASAP7_75t_L, 54.270, 136.890
   c02_05, spare_c02_05_g10, XOR2x1_ASAP7_75t_L, 54.270, 137.430
   c02_05, spare_c02_05_g11, XNOR2x1_ASAP7_75t_L, 54.162, 137.700
   c02_05, spare_c02_05_g12, MAJx2_ASAP7_75t_L, 54.108, 136.080
   c02_05, spare_c02_05_tie, TIELOx1_ASAP7_75t_L, 52.758, 137.970
   c02_06, spare_c02_06_f0, SDFHx1_ASAP7_75t_L, 53.406, 161.460
   c02_06, spare_c02_06_f1, SDFHx1_ASAP7_75t_L, 53.514, 160.920
   c02_06, spare_c02_06_g00, INVx2_ASAP7_75t_L, 53.946, 162.000
   c02_06, spare_c02_06_g01, BUFx2_ASAP7_75t_L, 54.486, 162.270
   c02_06, spare_c02_06_g02, NAND2x1_ASAP7_75t_L, 53.514, 162.270
   c02_06, spare_c02_06_g03, NAND3x1_ASAP7_75t_L, 54.162, 162.000
   c02_06, spare_c02_06_g04, NOR2x1_ASAP7_75t_L, 54.000, 161.190
   c02_06, spare_c02_06_g05, NOR3x1_ASAP7_75t_L, 54.000, 162.540
   c02_06, spare_c02_06_g06, AOI21x1_ASAP7_75t_L, 53.784, 161.730
   c02_06, spare_c02_06_g07, OAI21x1_ASAP7_75t_L, 53.406, 162.540
   c02_06, spare_c02_06_g08, AO22x1_ASAP7_75t_L, 54.324, 161.730
   c02_06, spare_c02_06_g09, OA22x2_ASAP7_75t_L, 54.108, 162.810
   c02_06, spare_c02_06_g10, XOR2x1_ASAP7_75t_L, 53.298, 162.000
   c02_06, spare_c02_06_g11, XNOR2x1_ASAP7_75t_L, 53.352, 161.190
   c02_06, spare_c02_06_g12, MAJx2_ASAP7_75t_L, 54.000, 162.270
   c02_06, spare_c02_06_tie, TIELOx1_ASAP7_75t_L, 53.838, 162.270
   c03_00, spare_c03_00_f0, SDFHx1_ASAP7_75t_L, 92.232, 12.690
   c03_00, spare_c03_00_f1, SDFHx1_ASAP7_75t_L, 92.124, 12.420
   c03_00, spare_c03_00_g00, INVx2_ASAP7_75t_L, 90.936, 11.880
   c03_00, spare_c03_00_g01, BUFx2_ASAP7_75t_L, 90.990, 12.960
   c03_00, spare_c03_00_g02, NAND2x1_ASAP7_75t_L, 91.368, 12.150
   c03_00, spare_c03_00_g03, NAND3x1_ASAP7_75t_L, 91.584, 12.960
   c03_00, spare_c03_00_g04, NOR2x1_ASAP7_75t_L, 91.260, 12.960
   c03_00, spare_c03_00_g05, NOR3x1_ASAP7_75t_L, 91.152, 11.880
   c03_00, spare_c03_00_g06, AOI21x1_ASAP7_75t_L, 91.746, 11.880
   c03_00, spare_c03_00_g07, OAI21x1_ASAP7_75t_L, 91.260, 12.690
   c03_00, spare_c03_00_g08, AO22x1_ASAP7_75t_L, 90.936, 12.420
   c03_00, spare_c03_00_g09, OA22x2_ASAP7_75t_L, 90.828, 12.150
   c03_00, spare_c03_00_g10, XOR2x1_ASAP7_75t_L, 91.692, 12.150
   c03_00, spare_c03_00_g11, XNOR2x1_ASAP7_75t_L, 91.476, 12.420
   c03_00, spare_c03_00_g12, MAJx2_ASAP7_75t_L, 91.692, 12.690
   c03_00, spare_c03_00_tie, TIELOx1_ASAP7_75t_L, 91.098, 12.690
   c03_01, spare_c03_01_f0, SDFHx1_ASAP7_75t_L, 92.124, 37.530
   c03_01, spare_c03_01_f1, SDFHx1_ASAP7_75t_L, 91.800, 37.260
   c03_01, spare_c03_01_g00, INVx2_ASAP7_75t_L, 91.908, 36.450
   c03_01, spare_c03_01_g01, BUFx2_ASAP7_75t_L, 92.826, 36.450
   c03_01, spare_c03_01_g02, NAND2x1_ASAP7_75t_L, 92.394, 36.720
   c03_01, spare_c03_01_g03, NAND3x1_ASAP7_75t_L, 92.772, 36.990
   c03_01, spare_c03_01_g04, NOR2x1_ASAP7_75t_L, 93.096, 36.450
   c03_01, spare_c03_01_g05, NOR3x1_ASAP7_75t_L, 92.232, 36.180
   c03_01, spare_c03_01_g06, AOI21x1_ASAP7_75t_L, 91.962, 36.720
   c03_01, spare_c03_01_g07, OAI21x1_ASAP7_75t_L, 93.474, 36.720
   c03_01, spare_c03_01_g08, AO22x1_ASAP7_75t_L, 92.718, 36.720
   c03_01, spare_c03_01_g09, OA22x2_ASAP7_75t_L, 92.232, 36.990
   c03_01, spare_c03_01_g10, XOR2x1_ASAP7_75t_L, 93.150, 37.260
   c03_01, spare_c03_01_g11, XNOR2x1_ASAP7_75t_L, 92.394, 37.800
   c03_01, spare_c03_01_g12, MAJx2_ASAP7_75t_L, 92.286, 36.450
   c03_01, spare_c03_01_tie, TIELOx1_ASAP7_75t_L, 92.124, 36.450
   c03_02, spare_c03_02_f0, SDFHx1_ASAP7_75t_L, 86.076, 62.370
   c03_02, spare_c03_02_f1, SDFHx1_ASAP7_75t_L, 86.940, 62.910
   c03_02, spare_c03_02_g00, INVx2_ASAP7_75t_L, 85.158, 62.370
   c03_02, spare_c03_02_g01, BUFx2_ASAP7_75t_L, 85.752, 61.830
   c03_02, spare_c03_02_g02, NAND2x1_ASAP7_75t_L, 86.238, 62.100
   c03_02, spare_c03_02_g03, NAND3x1_ASAP7_75t_L, 86.994, 62.100
   c03_02, spare_c03_02_g04, NOR2x1_ASAP7_75t_L, 85.752, 62.100
   c03_02, spare_c03_02_g05, NOR3x1_ASAP7_75t_L, 87.588, 62.100
   c03_02, spare_c03_02_g06, AOI21x1_ASAP7_75t_L, 85.644, 62.370
   c03_02, spare_c03_02_g07, OAI21x1_ASAP7_75t_L, 86.562, 62.100
   c03_02, spare_c03_02_g08, AO22x1_ASAP7_75t_L, 85.212, 62.100
   c03_02, spare_c03_02_g09, OA22x2_ASAP7_75t_L, 85.482, 61.560
   c03_02, spare_c03_02_g10, XOR2x1_ASAP7_75t_L, 87.588, 62.370
   c03_02, spare_c03_02_g11, XNOR2x1_ASAP7_75t_L, 87.318, 61.560
   c03_02, spare_c03_02_g12, MAJx2_ASAP7_75t_L, 86.076, 61.830
   c03_02, spare_c03_02_tie, TIELOx1_ASAP7_75t_L, 85.374, 62.370
   c03_03, spare_c03_03_f0, SDFHx1_ASAP7_75t_L, 87.372, 87.210
   c03_03, spare_c03_03_f1, SDFHx1_ASAP7_75t_L, 87.426, 86.940
   c03_03, spare_c03_03_g00, INVx2_ASAP7_75t_L, 86.670, 87.210
   c03_03, spare_c03_03_g01, BUFx2_ASAP7_75t_L, 86.076, 87.750
   c03_03, spare_c03_03_g02, NAND2x1_ASAP7_75t_L, 86.616, 87.480
   c03_03, spare_c03_03_g03, NAND3x1_ASAP7_75t_L, 86.670, 86.670
   c03_03, spare_c03_03_g04, NOR2x1_ASAP7_75t_L, 85.914, 86.670
   c03_03, spare_c03_03_g05, NOR3x1_ASAP7_75t_L, 86.832, 86.940
   c03_03, spare_c03_03_g06, AOI21x1_ASAP7_75t_L, 86.238, 86.670
   c03_03, spare_c03_03_g07, OAI21x1_ASAP7_75t_L, 86.238, 87.210
   c03_03, spare_c03_03_g08, AO22x1_ASAP7_75t_L, 86.886, 87.210
   c03_03, spare_c03_03_g09, OA22x2_ASAP7_75t_L, 86.994, 87.480
   c03_03, spare_c03_03_g10, XOR2x1_ASAP7_75t_L, 87.912, 86.670
   c03_03, spare_c03_03_g11, XNOR2x1_ASAP7_75t_L, 87.534, 87.480
   c03_03, spare_c03_03_g12, MAJx2_ASAP7_75t_L, 86.130, 87.480
   c03_03, spare_c03_03_tie, TIELOx1_ASAP7_75t_L, 86.778, 87.750
   c03_04, spare_c03_04_f0, SDFHx1_ASAP7_75t_L, 87.156, 111.780
   c03_04, spare_c03_04_f1, SDFHx1_ASAP7_75t_L, 87.480, 112.320
   c03_04, spare_c03_04_g00, INVx2_ASAP7_75t_L, 85.698, 112.320
   c03_04, spare_c03_04_g01, BUFx2_ASAP7_75t_L, 85.212, 112.590
   c03_04, spare_c03_04_g02, NAND2x1_ASAP7_75t_L, 85.482, 112.590
   c03_04, spare_c03_04_g03, NAND3x1_ASAP7_75t_L, 86.562, 111.780
   c03_04, spare_c03_04_g04, NOR2x1_ASAP7_75t_L, 85.590, 112.050
   c03_04, spare_c03_04_g05, NOR3x1_ASAP7_75t_L, 88.344, 112.050
   c03_04, spare_c03_04_g06, AOI21x1_ASAP7_75t_L, 86.076, 112.050
   c03_04, spare_c03_04_g07, OAI21x1_ASAP7_75t_L, 86.562, 112.320
   c03_04, spare_c03_04_g08, AO22x1_ASAP7_75t_L, 85.212, 112.320
   c03_04, spare_c03_04_g09, OA22x2_ASAP7_75t_L, 87.210, 112.860
   c03_04, spare_c03_04_g10, XOR2x1_ASAP7_75t_L, 87.696, 112.050
   c03_04, spare_c03_04_g11, XNOR2x1_ASAP7_75t_L, 86.994, 112.050
   c03_04, spare_c03_04_g12, MAJx2_ASAP7_75t_L, 86.994, 112.320
   c03_04, spare_c03_04_tie, TIELOx1_ASAP7_75t_L, 85.914, 112.320
   c03_05, spare_c03_05_f0, SDFHx1_ASAP7_75t_L, 91.854, 136.620
   c03_05, spare_c03_05_f1, SDFHx1_ASAP7_75t_L, 91.800, 136.890
   c03_05, spare_c03_05_g00, INVx2_ASAP7_75t_L, 90.828, 136.890
   c03_05, spare_c03_05_g01, BUFx2_ASAP7_75t_L, 91.044, 136.890
   c03_05, spare_c03_05_g02, NAND2x1_ASAP7_75t_L, 90.936, 137.430
   c03_05, spare_c03_05_g03, NAND3x1_ASAP7_75t_L, 91.638, 137.430
   c03_05, spare_c03_05_g04, NOR2x1_ASAP7_75t_L, 91.260, 137.430
   c03_05, spare_c03_05_g05, NOR3x1_ASAP7_75t_L, 91.260, 136.620
   c03_05, spare_c03_05_g06, AOI21x1_ASAP7_75t_L, 91.314, 137.160
   c03_05, spare_c03_05_g07, OAI21x1_ASAP7_75t_L, 90.828, 136.620
   c03_05, spare_c03_05_g08, AO22x1_ASAP7_75t_L, 90.828, 137.160
   c03_05, spare_c03_05_g09, OA22x2_ASAP7_75t_L, 91.800, 137.160
   c03_05, spare_c03_05_g10, XOR2x1_ASAP7_75t_L, 92.340, 137.430
   c03_05, spare_c03_05_g11, XNOR2x1_ASAP7_75t_L, 92.340, 137.160
   c03_05, spare_c03_05_g12, MAJx2_ASAP7_75t_L, 90.828, 137.970
   c03_05, spare_c03_05_tie, TIELOx1_ASAP7_75t_L, 91.314, 136.890
   c03_06, spare_c03_06_f0, SDFHx1_ASAP7_75t_L, 92.070, 162.270
   c03_06, spare_c03_06_f1, SDFHx1_ASAP7_75t_L, 92.232, 162.540
   c03_06, spare_c03_06_g00, INVx2_ASAP7_75t_L, 91.692, 161.730
   c03_06, spare_c03_06_g01, BUFx2_ASAP7_75t_L, 91.260, 162.270
   c03_06, spare_c03_06_g02, NAND2x1_ASAP7_75t_L, 91.746, 162.270
   c03_06, spare_c03_06_g03, NAND3x1_ASAP7_75t_L, 91.476, 162.810
   c03_06, spare_c03_06_g04, NOR2x1_ASAP7_75t_L, 90.882, 161.730
   c03_06, spare_c03_06_g05, NOR3x1_ASAP7_75t_L, 92.070, 161.730
   c03_06, spare_c03_06_g06, AOI21x1_ASAP7_75t_L, 90.828, 162.270
   c03_06, spare_c03_06_g07, OAI21x1_ASAP7_75t_L, 90.990, 162.810
   c03_06, spare_c03_06_g08, AO22x1_ASAP7_75t_L, 91.206, 161.730
   c03_06, spare_c03_06_g09, OA22x2_ASAP7_75t_L, 90.828, 162.000
   c03_06, spare_c03_06_g10, XOR2x1_ASAP7_75t_L, 91.692, 162.000
   c03_06, spare_c03_06_g11, XNOR2x1_ASAP7_75t_L, 90.990, 162.540
   c03_06, spare_c03_06_g12, MAJx2_ASAP7_75t_L, 91.638, 162.540
   c03_06, spare_c03_06_tie, TIELOx1_ASAP7_75t_L, 91.908, 161.730
   c04_00, spare_c04_00_f0, SDFHx1_ASAP7_75t_L, 103.302, 13.230
   c04_00, spare_c04_00_f1, SDFHx1_ASAP7_75t_L, 102.816, 11.880
   c04_00, spare_c04_00_g00, INVx2_ASAP7_75t_L, 103.950, 12.960
   c04_00, spare_c04_00_g01, BUFx2_ASAP7_75t_L, 104.328, 12.150
   c04_00, spare_c04_00_g02, NAND2x1_ASAP7_75t_L, 104.328, 11.880
   c04_00, spare_c04_00_g03, NAND3x1_ASAP7_75t_L, 104.004, 11.610
   c04_00, spare_c04_00_g04, NOR2x1_ASAP7_75t_L, 104.166, 12.960
   c04_00, spare_c04_00_g05, NOR3x1_ASAP7_75t_L, 103.896, 12.420
   c04_00, spare_c04_00_g06, AOI21x1_ASAP7_75t_L, 103.572, 12.150
   c04_00, spare_c04_00_g07, OAI21x1_ASAP7_75t_L, 104.220, 13.500
   c04_00, spare_c04_00_g08, AO22x1_ASAP7_75t_L, 102.978, 12.420
   c04_00, spare_c04_00_g09, OA22x2_ASAP7_75t_L, 104.112, 12.690
   c04_00, spare_c04_00_g10, XOR2x1_ASAP7_75t_L, 104.004, 10.800
   c04_00, spare_c04_00_g11, XNOR2x1_ASAP7_75t_L, 104.004, 11.340
   c04_00, spare_c04_00_g12, MAJx2_ASAP7_75t_L, 103.086, 12.150
   c04_00, spare_c04_00_tie, TIELOx1_ASAP7_75t_L, 104.166, 11.880
   c04_01, spare_c04_01_f0, SDFHx1_ASAP7_75t_L, 102.924, 35.910
   c04_01, spare_c04_01_f1, SDFHx1_ASAP7_75t_L, 103.032, 36.990
   c04_01, spare_c04_01_g00, INVx2_ASAP7_75t_L, 104.166, 37.260
   c04_01, spare_c04_01_g01, BUFx2_ASAP7_75t_L, 102.816, 37.530
   c04_01, spare_c04_01_g02, NAND2x1_ASAP7_75t_L, 103.302, 37.800
   c04_01, spare_c04_01_g03, NAND3x1_ASAP7_75t_L, 103.410, 36.450
   c04_01, spare_c04_01_g04, NOR2x1_ASAP7_75t_L, 104.112, 36.720
   c04_01, spare_c04_01_g05, NOR3x1_ASAP7_75t_L, 104.004, 36.450
   c04_01, spare_c04_01_g06, AOI21x1_ASAP7_75t_L, 103.356, 36.180
   c04_01, spare_c04_01_g07, OAI21x1_ASAP7_75t_L, 102.870, 37.800
   c04_01, spare_c04_01_g08, AO22x1_ASAP7_75t_L, 103.464, 37.260
   c04_01, spare_c04_01_g09, OA22x2_ASAP7_75t_L, 103.464, 36.720
   c04_01, spare_c04_01_g10, XOR2x1_ASAP7_75t_L, 103.680, 37.800
   c04_01, spare_c04_01_g11, XNOR2x1_ASAP7_75t_L, 102.708, 37.260
   c04_01, spare_c04_01_g12, MAJx2_ASAP7_75t_L, 103.518, 37.530
   c04_01, spare_c04_01_tie, TIELOx1_ASAP7_75t_L, 103.356, 37.530
   c04_02, spare_c04_02_f0, SDFHx1_ASAP7_75t_L, 111.186, 62.100
   c04_02, spare_c04_02_f1, SDFHx1_ASAP7_75t_L, 109.836, 62.100
   c04_02, spare_c04_02_g00, INVx2_ASAP7_75t_L, 111.564, 62.910
   c04_02, spare_c04_02_g01, BUFx2_ASAP7_75t_L, 111.186, 61.830
   c04_02, spare_c04_02_g02, NAND2x1_ASAP7_75t_L, 111.024, 62.910
   c04_02, spare_c04_02_g03, NAND3x1_ASAP7_75t_L, 111.888, 61.560
   c04_02, spare_c04_02_g04, NOR2x1_ASAP7_75t_L, 111.942, 62.910
   c04_02, spare_c04_02_g05, NOR3x1_ASAP7_75t_L, 111.672, 62.640
   c04_02, spare_c04_02_g06, AOI21x1_ASAP7_75t_L, 111.996, 61.830
   c04_02, spare_c04_02_g07, OAI21x1_ASAP7_75t_L, 111.132, 62.640
   c04_02, spare_c04_02_g08, AO22x1_ASAP7_75t_L, 111.456, 61.830
   c04_02, spare_c04_02_g09, OA22x2_ASAP7_75t_L, 112.320, 62.640
   c04_02, spare_c04_02_g10, XOR2x1_ASAP7_75t_L, 112.806, 62.100
   c04_02, spare_c04_02_g11, XNOR2x1_ASAP7_75t_L, 112.374, 62.910
   c04_02, spare_c04_02_g12, MAJx2_ASAP7_75t_L, 110.808, 62.370
   c04_02, spare_c04_02_tie, TIELOx1_ASAP7_75t_L, 111.348, 62.910
   c04_03, spare_c04_03_f0, SDFHx1_ASAP7_75t_L, 112.644, 86.670
   c04_03, spare_c04_03_f1, SDFHx1_ASAP7_75t_L, 112.860, 87.210
   c04_03, spare_c04_03_g00, INVx2_ASAP7_75t_L, 111.888, 87.210
   c04_03, spare_c04_03_g01, BUFx2_ASAP7_75t_L, 111.834, 86.940
   c04_03, spare_c04_03_g02, NAND2x1_ASAP7_75t_L, 112.212, 86.400
   c04_03, spare_c04_03_g03, NAND3x1_ASAP7_75t_L, 112.104, 87.210
   c04_03, spare_c04_03_g04, NOR2x1_ASAP7_75t_L, 111.888, 86.400
   c04_03, spare_c04_03_g05, NOR3x1_ASAP7_75t_L, 112.050, 87.480
   c04_03, spare_c04_03_g06, AOI21x1_ASAP7_75t_L, 111.456, 87.210
   c04_03, spare_c04_03_g07, OAI21x1_ASAP7_75t_L, 111.294, 86.670
   c04_03, spare_c04_03_g08, AO22x1_ASAP7_75t_L, 111.294, 86.400
   c04_03, spare_c04_03_g09, OA22x2_ASAP7_75t_L, 112.698, 86.400
   c04_03, spare_c04_03_g10, XOR2x1_ASAP7_75t_L, 113.238, 86.400
   c04_03, spare_c04_03_g11, XNOR2x1_ASAP7_75t_L, 111.996, 86.670
   c04_03, spare_c04_03_g12, MAJx2_ASAP7_75t_L, 111.564, 87.480
   c04_03, spare_c04_03_tie, TIELOx1_ASAP7_75t_L, 112.104, 86.940
   c04_04, spare_c04_04_f0, SDFHx1_ASAP7_75t_L, 112.050, 112.320
   c04_04, spare_c04_04_f1, SDFHx1_ASAP7_75t_L, 112.536, 112.050
   c04_04, spare_c04_04_g00, INVx2_ASAP7_75t_L, 110.862, 112.320
   c04_04, spare_c04_04_g01, BUFx2_ASAP7_75t_L, 110.862, 112.050
   c04_04, spare_c04_04_g02, NAND2x1_ASAP7_75t_L, 111.078, 112.320
   c04_04, spare_c04_04_g03, NAND3x1_ASAP7_75t_L, 111.456, 113.130
   c04_04, spare_c04_04_g04, NOR2x1_ASAP7_75t_L, 111.186, 112.050
   c04_04, spare_c04_04_g05, NOR3x1_ASAP7_75t_L, 112.698, 113.130
   c04_04, spare_c04_04_g06, AOI21x1_ASAP7_75t_L, 111.618, 112.050
   c04_04, spare_c04_04_g07, OAI21x1_ASAP7_75t_L, 111.564, 112.320
   c04_04, spare_c04_04_g08, AO22x1_ASAP7_75t_L, 111.456, 111.780
   c04_04, spare_c04_04_g09, OA22x2_ASAP7_75t_L, 112.266, 112.860
   c04_04, spare_c04_04_g10, XOR2x1_ASAP7_75t_L, 111.348, 113.400
   c04_04, spare_c04_04_g11, XNOR2x1_ASAP7_75t_L, 112.050, 113.130
   c04_04, spare_c04_04_g12, MAJx2_ASAP7_75t_L, 112.050, 112.050
   c04_04, spare_c04_04_tie, TIELOx1_ASAP7_75t_L, 111.402, 112.320
   c04_05, spare_c04_05_f0, SDFHx1_ASAP7_75t_L, 102.600, 136.620
   c04_05, spare_c04_05_f1, SDFHx1_ASAP7_75t_L, 103.248, 137.160
   c04_05, spare_c04_05_g00, INVx2_ASAP7_75t_L, 104.436, 138.240
   c04_05, spare_c04_05_g01, BUFx2_ASAP7_75t_L, 102.924, 136.890
   c04_05, spare_c04_05_g02, NAND2x1_ASAP7_75t_L, 103.788, 136.890
   c04_05, spare_c04_05_g03, NAND3x1_ASAP7_75t_L, 104.004, 136.620
   c04_05, spare_c04_05_g04, NOR2x1_ASAP7_75t_L, 104.328, 137.970
   c04_05, spare_c04_05_g05, NOR3x1_ASAP7_75t_L, 103.194, 136.890
   c04_05, spare_c04_05_g06, AOI21x1_ASAP7_75t_L, 103.950, 138.240
   c04_05, spare_c04_05_g07, OAI21x1_ASAP7_75t_L, 104.166, 137.430
   c04_05, spare_c04_05_g08, AO22x1_ASAP7_75t_L, 103.680, 137.970
   c04_05, spare_c04_05_g09, OA22x2_ASAP7_75t_L, 104.058, 138.510
   c04_05, spare_c04_05_g10, XOR2x1_ASAP7_75t_L, 104.004, 135.810
   c04_05, spare_c04_05_g11, XNOR2x1_ASAP7_75t_L, 104.004, 137.700
   c04_05, spare_c04_05_g12, MAJx2_ASAP7_75t_L, 102.762, 137.160
   c04_05, spare_c04_05_tie, TIELOx1_ASAP7_75t_L, 104.166, 137.970
   c04_06, spare_c04_06_f0, SDFHx1_ASAP7_75t_L, 103.302, 161.190
   c04_06, spare_c04_06_f1, SDFHx1_ASAP7_75t_L, 103.194, 161.460
   c04_06, spare_c04_06_g00, INVx2_ASAP7_75t_L, 103.410, 162.000
   c04_06, spare_c04_06_g01, BUFx2_ASAP7_75t_L, 104.004, 162.540
   c04_06, spare_c04_06_g02, NAND2x1_ASAP7_75t_L, 103.680, 162.270
   c04_06, spare_c04_06_g03, NAND3x1_ASAP7_75t_L, 103.788, 162.000
   c04_06, spare_c04_06_g04, NOR2x1_ASAP7_75t_L, 102.978, 161.190
   c04_06, spare_c04_06_g05, NOR3x1_ASAP7_75t_L, 103.680, 161.730
   c04_06, spare_c04_06_g06, AOI21x1_ASAP7_75t_L, 102.978, 160.920
   c04_06, spare_c04_06_g07, OAI21x1_ASAP7_75t_L, 103.248, 162.540
   c04_06, spare_c04_06_g08, AO22x1_ASAP7_75t_L, 103.842, 162.810
   c04_06, spare_c04_06_g09, OA22x2_ASAP7_75t_L, 103.140, 162.270
   c04_06, spare_c04_06_g10, XOR2x1_ASAP7_75t_L, 102.978, 162.810
   c04_06, spare_c04_06_g11, XNOR2x1_ASAP7_75t_L, 103.896, 160.920
   c04_06, spare_c04_06_g12, MAJx2_ASAP7_75t_L, 102.924, 162.000
   c04_06, spare_c04_06_tie, TIELOx1_ASAP7_75t_L, 103.626, 162.000
   c05_00, spare_c05_00_f0, SDFHx1_ASAP7_75t_L, 142.344, 12.150
   c05_00, spare_c05_00_f1, SDFHx1_ASAP7_75t_L, 142.344, 11.880
   c05_00, spare_c05_00_g00, INVx2_ASAP7_75t_L, 141.696, 11.610
   c05_00, spare_c05_00_g01, BUFx2_ASAP7_75t_L, 142.020, 11.610
   c05_00, spare_c05_00_g02, NAND2x1_ASAP7_75t_L, 141.210, 11.880
   c05_00, spare_c05_00_g03, NAND3x1_ASAP7_75t_L, 141.588, 12.420
   c05_00, spare_c05_00_g04, NOR2x1_ASAP7_75t_L, 141.048, 12.420
   c05_00, spare_c05_00_g05, NOR3x1_ASAP7_75t_L, 141.750, 11.880
   c05_00, spare_c05_00_g06, AOI21x1_ASAP7_75t_L, 140.724, 12.150
   c05_00, spare_c05_00_g07, OAI21x1_ASAP7_75t_L, 141.156, 12.150
   c05_00, spare_c05_00_g08, AO22x1_ASAP7_75t_L, 142.452, 11.610
   c05_00, spare_c05_00_g09, OA22x2_ASAP7_75t_L, 142.560, 12.690
   c05_00, spare_c05_00_g10, XOR2x1_ASAP7_75t_L, 141.912, 12.690
   c05_00, spare_c05_00_g11, XNOR2x1_ASAP7_75t_L, 140.562, 11.880
   c05_00, spare_c05_00_g12, MAJx2_ASAP7_75t_L, 140.562, 12.420
   c05_00, spare_c05_00_tie, TIELOx1_ASAP7_75t_L, 141.750, 12.150
   c05_01, spare_c05_01_f0, SDFHx1_ASAP7_75t_L, 141.480, 36.990
   c05_01, spare_c05_01_f1, SDFHx1_ASAP7_75t_L, 141.912, 37.260
   c05_01, spare_c05_01_g00, INVx2_ASAP7_75t_L, 140.778, 36.990
   c05_01, spare_c05_01_g01, BUFx2_ASAP7_75t_L, 141.426, 37.530
   c05_01, spare_c05_01_g02, NAND2x1_ASAP7_75t_L, 141.156, 37.800
   c05_01, spare_c05_01_g03, NAND3x1_ASAP7_75t_L, 141.804, 36.720
   c05_01, spare_c05_01_g04, NOR2x1_ASAP7_75t_L, 140.832, 36.180
   c05_01, spare_c05_01_g05, NOR3x1_ASAP7_75t_L, 141.156, 37.260
   c05_01, spare_c05_01_g06, AOI21x1_ASAP7_75t_L, 140.994, 37.530
   c05_01, spare_c05_01_g07, OAI21x1_ASAP7_75t_L, 141.156, 36.180
   c05_01, spare_c05_01_g08, AO22x1_ASAP7_75t_L, 140.994, 36.990
   c05_01, spare_c05_01_g09, OA22x2_ASAP7_75t_L, 141.858, 37.530
   c05_01, spare_c05_01_g10, XOR2x1_ASAP7_75t_L, 141.588, 37.800
   c05_01, spare_c05_01_g11, XNOR2x1_ASAP7_75t_L, 141.804, 36.180
   c05_01, spare_c05_01_g12, MAJx2_ASAP7_75t_L, 141.102, 36.720
   c05_01, spare_c05_01_tie, TIELOx1_ASAP7_75t_L, 140.940, 37.260
   c05_02, spare_c05_02_f0, SDFHx1_ASAP7_75t_L, 138.402, 62.370
   c05_02, spare_c05_02_f1, SDFHx1_ASAP7_75t_L, 137.538, 62.100
   c05_02, spare_c05_02_g00, INVx2_ASAP7_75t_L, 136.512, 62.910
   c05_02, spare_c05_02_g01, BUFx2_ASAP7_75t_L, 136.242, 62.910
   c05_02, spare_c05_02_g02, NAND2x1_ASAP7_75t_L, 136.458, 62.100
   c05_02, spare_c05_02_g03, NAND3x1_ASAP7_75t_L, 137.538, 62.370
   c05_02, spare_c05_02_g04, NOR2x1_ASAP7_75t_L, 136.728, 62.910
   c05_02, spare_c05_02_g05, NOR3x1_ASAP7_75t_L, 137.052, 62.910
   c05_02, spare_c05_02_g06, AOI21x1_ASAP7_75t_L, 136.296, 61.830
   c05_02, spare_c05_02_g07, OAI21x1_ASAP7_75t_L, 136.728, 61.830
   c05_02, spare_c05_02_g08, AO22x1_ASAP7_75t_L, 136.242, 62.370
   c05_02, spare_c05_02_g09, OA22x2_ASAP7_75t_L, 136.782, 62.100
   c05_02, spare_c05_02_g10, XOR2x1_ASAP7_75t_L, 137.646, 62.910
   c05_02, spare_c05_02_g11, XNOR2x1_ASAP7_75t_L, 136.674, 62.640
   c05_02, spare_c05_02_g12, MAJx2_ASAP7_75t_L, 137.052, 62.370
   c05_02, spare_c05_02_tie, TIELOx1_ASAP7_75t_L, 136.890, 62.370
   c05_03, spare_c05_03_f0, SDFHx1_ASAP7_75t_L, 137.862, 86.940
   c05_03, spare_c05_03_f1, SDFHx1_ASAP7_75t_L, 137.592, 87.210
   c05_03, spare_c05_03_g00, INVx2_ASAP7_75t_L, 138.510, 86.400
   c05_03, spare_c05_03_g01, BUFx2_ASAP7_75t_L, 137.160, 86.400
   c05_03, spare_c05_03_g02, NAND2x1_ASAP7_75t_L, 136.944, 86.940
   c05_03, spare_c05_03_g03, NAND3x1_ASAP7_75t_L, 137.268, 86.940
   c05_03, spare_c05_03_g04, NOR2x1_ASAP7_75t_L, 136.134, 86.940
   c05_03, spare_c05_03_g05, NOR3x1_ASAP7_75t_L, 136.620, 86.670
   c05_03, spare_c05_03_g06, AOI21x1_ASAP7_75t_L, 136.188, 86.670
   c05_03, spare_c05_03_g07, OAI21x1_ASAP7_75t_L, 136.512, 87.210
   c05_03, spare_c05_03_g08, AO22x1_ASAP7_75t_L, 136.026, 87.210
   c05_03, spare_c05_03_g09, OA22x2_ASAP7_75t_L, 136.458, 86.400
   c05_03, spare_c05_03_g10, XOR2x1_ASAP7_75t_L, 137.430, 86.400
   c05_03, spare_c05_03_g11, XNOR2x1_ASAP7_75t_L, 136.944, 87.210
   c05_03, spare_c05_03_g12, MAJx2_ASAP7_75t_L, 136.458, 86.940
   c05_03, spare_c05_03_tie, TIELOx1_ASAP7_75t_L, 136.998, 86.400
   c05_04, spare_c05_04_f0, SDFHx1_ASAP7_75t_L, 137.484, 112.050
   c05_04, spare_c05_04_f1, SDFHx1_ASAP7_75t_L, 137.430, 112.320
   c05_04, spare_c05_04_g00, INVx2_ASAP7_75t_L, 136.080, 111.780
   c05_04, spare_c05_04_g01, BUFx2_ASAP7_75t_L, 135.810, 111.780
   c05_04, spare_c05_04_g02, NAND2x1_ASAP7_75t_L, 136.566, 112.860
   c05_04, spare_c05_04_g03, NAND3x1_ASAP7_75t_L, 136.512, 111.780
   c05_04, spare_c05_04_g04, NOR2x1_ASAP7_75t_L, 136.674, 112.050
   c05_04, spare_c05_04_g05, NOR3x1_ASAP7_75t_L, 136.836, 112.320
   c05_04, spare_c05_04_g06, AOI21x1_ASAP7_75t_L, 136.404, 112.320
   c05_04, spare_c05_04_g07, OAI21x1_ASAP7_75t_L, 137.106, 111.780
   c05_04, spare_c05_04_g08, AO22x1_ASAP7_75t_L, 136.998, 112.050
   c05_04, spare_c05_04_g09, OA22x2_ASAP7_75t_L, 137.268, 113.130
   c05_04, spare_c05_04_g10, XOR2x1_ASAP7_75t_L, 137.592, 111.780
   c05_04, spare_c05_04_g11, XNOR2x1_ASAP7_75t_L, 136.890, 112.860
   c05_04, spare_c05_04_g12, MAJx2_ASAP7_75t_L, 136.782, 113.130
   c05_04, spare_c05_04_tie, TIELOx1_ASAP7_75t_L, 136.296, 111.780
   c05_05, spare_c05_05_f0, SDFHx1_ASAP7_75t_L, 142.398, 137.430
   c05_05, spare_c05_05_f1, SDFHx1_ASAP7_75t_L, 142.938, 136.620
   c05_05, spare_c05_05_g00, INVx2_ASAP7_75t_L, 141.156, 137.700
   c05_05, spare_c05_05_g01, BUFx2_ASAP7_75t_L, 140.562, 137.700
   c05_05, spare_c05_05_g02, NAND2x1_ASAP7_75t_L, 140.832, 137.160
   c05_05, spare_c05_05_g03, NAND3x1_ASAP7_75t_L, 140.670, 136.350
   c05_05, spare_c05_05_g04, NOR2x1_ASAP7_75t_L, 140.832, 137.700
   c05_05, spare_c05_05_g05, NOR3x1_ASAP7_75t_L, 141.102, 137.430
   c05_05, spare_c05_05_g06, AOI21x1_ASAP7_75t_L, 140.562, 137.430
   c05_05, spare_c05_05_g07, OAI21x1_ASAP7_75t_L, 141.156, 137.160
   c05_05, spare_c05_05_g08, AO22x1_ASAP7_75t_L, 141.426, 136.350
   c05_05, spare_c05_05_g09, OA22x2_ASAP7_75t_L, 140.562, 136.890
   c05_05, spare_c05_05_g10, XOR2x1_ASAP7_75t_L, 141.750, 137.430
   c05_05, spare_c05_05_g11, XNOR2x1_ASAP7_75t_L, 141.102, 136.620
   c05_05, spare_c05_05_g12, MAJx2_ASAP7_75t_L, 140.616, 136.620
   c05_05, spare_c05_05_tie, TIELOx1_ASAP7_75t_L, 141.102, 136.890
   c05_06, spare_c05_06_f0, SDFHx1_ASAP7_75t_L, 141.696, 163.080
   c05_06, spare_c05_06_f1, SDFHx1_ASAP7_75t_L, 141.372, 162.810
   c05_06, spare_c05_06_g00, INVx2_ASAP7_75t_L, 140.778, 162.270
   c05_06, spare_c05_06_g01, BUFx2_ASAP7_75t_L, 140.778, 162.540
   c05_06, spare_c05_06_g02, NAND2x1_ASAP7_75t_L, 141.750, 162.540
   c05_06, spare_c05_06_g03, NAND3x1_ASAP7_75t_L, 141.156, 162.000
   c05_06, spare_c05_06_g04, NOR2x1_ASAP7_75t_L, 141.264, 162.540
   c05_06, spare_c05_06_g05, NOR3x1_ASAP7_75t_L, 141.750, 162.270
   c05_06, spare_c05_06_g06, AOI21x1_ASAP7_75t_L, 141.264, 162.270
   c05_06, spare_c05_06_g07, OAI21x1_ASAP7_75t_L, 140.724, 162.000
   c05_06, spare_c05_06_g08, AO22x1_ASAP7_75t_L, 140.562, 161.730
   c05_06, spare_c05_06_g09, OA22x2_ASAP7_75t_L, 141.750, 162.000
   c05_06, spare_c05_06_g10, XOR2x1_ASAP7_75t_L, 141.048, 161.730
   c05_06, spare_c05_06_g11, XNOR2x1_ASAP7_75t_L, 140.724, 162.810
   c05_06, spare_c05_06_g12, MAJx2_ASAP7_75t_L, 140.940, 163.080
   c05_06, spare_c05_06_tie, TIELOx1_ASAP7_75t_L, 142.074, 162.540
   c06_00, spare_c06_00_f0, SDFHx1_ASAP7_75t_L, 153.036, 10.800
   c06_00, spare_c06_00_f1, SDFHx1_ASAP7_75t_L, 152.442, 11.340
   c06_00, spare_c06_00_g00, INVx2_ASAP7_75t_L, 152.766, 12.960
   c06_00, spare_c06_00_g01, BUFx2_ASAP7_75t_L, 154.116, 11.880
   c06_00, spare_c06_00_g02, NAND2x1_ASAP7_75t_L, 153.522, 12.960
   c06_00, spare_c06_00_g03, NAND3x1_ASAP7_75t_L, 153.792, 11.340
   c06_00, spare_c06_00_g04, NOR2x1_ASAP7_75t_L, 152.712, 12.420
   c06_00, spare_c06_00_g05, NOR3x1_ASAP7_75t_L, 152.928, 11.070
   c06_00, spare_c06_00_g06, AOI21x1_ASAP7_75t_L, 153.954, 12.690
   c06_00, spare_c06_00_g07, OAI21x1_ASAP7_75t_L, 153.522, 12.690
   c06_00, spare_c06_00_g08, AO22x1_ASAP7_75t_L, 153.846, 11.610
   c06_00, spare_c06_00_g09, OA22x2_ASAP7_75t_L, 153.846, 12.960
   c06_00, spare_c06_00_g10, XOR2x1_ASAP7_75t_L, 153.252, 12.150
   c06_00, spare_c06_00_g11, XNOR2x1_ASAP7_75t_L, 153.630, 11.070
   c06_00, spare_c06_00_g12, MAJx2_ASAP7_75t_L, 152.550, 10.800
   c06_00, spare_c06_00_tie, TIELOx1_ASAP7_75t_L, 153.036, 12.150
   c06_01, spare_c06_01_f0, SDFHx1_ASAP7_75t_L, 152.982, 36.990
   c06_01, spare_c06_01_f1, SDFHx1_ASAP7_75t_L, 152.334, 36.720
   c06_01, spare_c06_01_g00, INVx2_ASAP7_75t_L, 152.820, 37.800
   c06_01, spare_c06_01_g01, BUFx2_ASAP7_75t_L, 153.630, 37.260
   c06_01, spare_c06_01_g02, NAND2x1_ASAP7_75t_L, 153.306, 37.260
   c06_01, spare_c06_01_g03, NAND3x1_ASAP7_75t_L, 153.198, 35.640
   c06_01, spare_c06_01_g04, NOR2x1_ASAP7_75t_L, 152.712, 36.180
   c06_01, spare_c06_01_g05, NOR3x1_ASAP7_75t_L, 152.604, 37.530
   c06_01, spare_c06_01_g06, AOI21x1_ASAP7_75t_L, 153.792, 37.530
   c06_01, spare_c06_01_g07, OAI21x1_ASAP7_75t_L, 151.902, 36.720
   c06_01, spare_c06_01_g08, AO22x1_ASAP7_75t_L, 152.766, 37.260
   c06_01, spare_c06_01_g09, OA22x2_ASAP7_75t_L, 153.684, 36.720
   c06_01, spare_c06_01_g10, XOR2x1_ASAP7_75t_L, 153.576, 35.910
   c06_01, spare_c06_01_g11, XNOR2x1_ASAP7_75t_L, 153.252, 38.070
   c06_01, spare_c06_01_g12, MAJx2_ASAP7_75t_L, 152.604, 35.910
   c06_01, spare_c06_01_tie, TIELOx1_ASAP7_75t_L, 153.900, 37.260
   c06_02, spare_c06_02_f0, SDFHx1_ASAP7_75t_L, 162.540, 63.180
   c06_02, spare_c06_02_f1, SDFHx1_ASAP7_75t_L, 162.540, 62.640
   c06_02, spare_c06_02_g00, INVx2_ASAP7_75t_L, 160.812, 62.100
   c06_02, spare_c06_02_g01, BUFx2_ASAP7_75t_L, 160.758, 62.370
   c06_02, spare_c06_02_g02, NAND2x1_ASAP7_75t_L, 161.460, 62.640
   c06_02, spare_c06_02_g03, NAND3x1_ASAP7_75t_L, 162.054, 62.100
   c06_02, spare_c06_02_g04, NOR2x1_ASAP7_75t_L, 161.190, 62.100
   c06_02, spare_c06_02_g05, NOR3x1_ASAP7_75t_L, 162.324, 61.290
   c06_02, spare_c06_02_g06, AOI21x1_ASAP7_75t_L, 162.270, 62.910
   c06_02, spare_c06_02_g07, OAI21x1_ASAP7_75t_L, 161.028, 62.370
   c06_02, spare_c06_02_g08, AO22x1_ASAP7_75t_L, 161.298, 61.290
   c06_02, spare_c06_02_g09, OA22x2_ASAP7_75t_L, 162.270, 61.830
   c06_02, spare_c06_02_g10, XOR2x1_ASAP7_75t_L, 161.892, 62.640
   c06_02, spare_c06_02_g11, XNOR2x1_ASAP7_75t_L, 162.000, 62.370
   c06_02, spare_c06_02_g12, MAJx2_ASAP7_75t_L, 161.838, 61.290
   c06_02, spare_c06_02_tie, TIELOx1_ASAP7_75t_L, 161.028, 62.100
   c06_03, spare_c06_03_f0, SDFHx1_ASAP7_75t_L, 162.000, 86.670
   c06_03, spare_c06_03_f1, SDFHx1_ASAP7_75t_L, 162.486, 86.940
   c06_03, spare_c06_03_g00, INVx2_ASAP7_75t_L, 161.190, 86.940
   c06_03, spare_c06_03_g01, BUFx2_ASAP7_75t_L, 160.596, 86.940
   c06_03, spare_c06_03_g02, NAND2x1_ASAP7_75t_L, 161.514, 86.670
   c06_03, spare_c06_03_g03, NAND3x1_ASAP7_75t_L, 161.514, 87.480
   c06_03, spare_c06_03_g04, NOR2x1_ASAP7_75t_L, 160.866, 86.940
   c06_03, spare_c06_03_g05, NOR3x1_ASAP7_75t_L, 161.892, 86.940
   c06_03, spare_c06_03_g06, AOI21x1_ASAP7_75t_L, 160.812, 87.210
   c06_03, spare_c06_03_g07, OAI21x1_ASAP7_75t_L, 160.920, 87.480
   c06_03, spare_c06_03_g08, AO22x1_ASAP7_75t_L, 160.596, 86.670
   c06_03, spare_c06_03_g09, OA22x2_ASAP7_75t_L, 161.568, 87.210
   c06_03, spare_c06_03_g10, XOR2x1_ASAP7_75t_L, 162.108, 87.210
   c06_03, spare_c06_03_g11, XNOR2x1_ASAP7_75t_L, 163.080, 87.210
   c06_03, spare_c06_03_g12, MAJx2_ASAP7_75t_L, 161.406, 86.940
   c06_03, spare_c06_03_tie, TIELOx1_ASAP7_75t_L, 161.352, 87.480
   c06_04, spare_c06_04_f0, SDFHx1_ASAP7_75t_L, 162.432, 112.050
   c06_04, spare_c06_04_f1, SDFHx1_ASAP7_75t_L, 162.486, 112.320
   c06_04, spare_c06_04_g00, INVx2_ASAP7_75t_L, 161.298, 112.860
   c06_04, spare_c06_04_g01, BUFx2_ASAP7_75t_L, 161.244, 112.590
   c06_04, spare_c06_04_g02, NAND2x1_ASAP7_75t_L, 161.568, 112.860
   c06_04, spare_c06_04_g03, NAND3x1_ASAP7_75t_L, 162.324, 111.240
   c06_04, spare_c06_04_g04, NOR2x1_ASAP7_75t_L, 161.946, 112.320
   c06_04, spare_c06_04_g05, NOR3x1_ASAP7_75t_L, 162.162, 112.590
   c06_04, spare_c06_04_g06, AOI21x1_ASAP7_75t_L, 161.730, 112.590
   c06_04, spare_c06_04_g07, OAI21x1_ASAP7_75t_L, 161.352, 112.050
   c06_04, spare_c06_04_g08, AO22x1_ASAP7_75t_L, 161.460, 112.320
   c06_04, spare_c06_04_g09, OA22x2_ASAP7_75t_L, 161.892, 112.860
   c06_04, spare_c06_04_g10, XOR2x1_ASAP7_75t_L, 161.784, 112.050
   c06_04, spare_c06_04_g11, XNOR2x1_ASAP7_75t_L, 162.486, 111.780
   c06_04, spare_c06_04_g12, MAJx2_ASAP7_75t_L, 163.134, 111.780
   c06_04, spare_c06_04_tie, TIELOx1_ASAP7_75t_L, 161.514, 112.590
   c06_05, spare_c06_05_f0, SDFHx1_ASAP7_75t_L, 153.036, 136.350
   c06_05, spare_c06_05_f1, SDFHx1_ASAP7_75t_L, 152.982, 137.160
   c06_05, spare_c06_05_g00, INVx2_ASAP7_75t_L, 153.198, 137.430
   c06_05, spare_c06_05_g01, BUFx2_ASAP7_75t_L, 153.198, 137.700
   c06_05, spare_c06_05_g02, NAND2x1_ASAP7_75t_L, 152.712, 136.890
   c06_05, spare_c06_05_g03, NAND3x1_ASAP7_75t_L, 153.522, 138.240
   c06_05, spare_c06_05_g04, NOR2x1_ASAP7_75t_L, 153.414, 137.430
   c06_05, spare_c06_05_g05, NOR3x1_ASAP7_75t_L, 152.172, 136.620
   c06_05, spare_c06_05_g06, AOI21x1_ASAP7_75t_L, 153.684, 136.890
   c06_05, spare_c06_05_g07, OAI21x1_ASAP7_75t_L, 153.522, 137.970
   c06_05, spare_c06_05_g08, AO22x1_ASAP7_75t_L, 153.468, 137.700
   c06_05, spare_c06_05_g09, OA22x2_ASAP7_75t_L, 153.576, 136.080
   c06_05, spare_c06_05_g10, XOR2x1_ASAP7_75t_L, 153.738, 137.430
   c06_05, spare_c06_05_g11, XNOR2x1_ASAP7_75t_L, 153.036, 136.890
   c06_05, spare_c06_05_g12, MAJx2_ASAP7_75t_L, 152.550, 136.350
   c06_05, spare_c06_05_tie, TIELOx1_ASAP7_75t_L, 152.550, 136.890
   c06_06, spare_c06_06_f0, SDFHx1_ASAP7_75t_L, 153.036, 160.920
   c06_06, spare_c06_06_f1, SDFHx1_ASAP7_75t_L, 153.036, 161.730
   c06_06, spare_c06_06_g00, INVx2_ASAP7_75t_L, 153.522, 162.540
   c06_06, spare_c06_06_g01, BUFx2_ASAP7_75t_L, 152.766, 162.540
   c06_06, spare_c06_06_g02, NAND2x1_ASAP7_75t_L, 153.144, 162.270
   c06_06, spare_c06_06_g03, NAND3x1_ASAP7_75t_L, 153.522, 162.000
   c06_06, spare_c06_06_g04, NOR2x1_ASAP7_75t_L, 152.766, 161.460
   c06_06, spare_c06_06_g05, NOR3x1_ASAP7_75t_L, 153.414, 161.460
   c06_06, spare_c06_06_g06, AOI21x1_ASAP7_75t_L, 152.712, 161.190
   c06_06, spare_c06_06_g07, OAI21x1_ASAP7_75t_L, 153.738, 162.540
   c06_06, spare_c06_06_g08, AO22x1_ASAP7_75t_L, 153.036, 162.540
   c06_06, spare_c06_06_g09, OA22x2_ASAP7_75t_L, 153.684, 162.270
   c06_06, spare_c06_06_g10, XOR2x1_ASAP7_75t_L, 152.496, 162.270
   c06_06, spare_c06_06_g11, XNOR2x1_ASAP7_75t_L, 153.522, 161.190
   c06_06, spare_c06_06_g12, MAJx2_ASAP7_75t_L, 152.550, 161.730
   c06_06, spare_c06_06_tie, TIELOx1_ASAP7_75t_L, 153.360, 162.000
   c07_00, spare_c07_00_f0, SDFHx1_ASAP7_75t_L, 188.298, 12.420
   c07_00, spare_c07_00_f1, SDFHx1_ASAP7_75t_L, 187.758, 12.150
   c07_00, spare_c07_00_g00, INVx2_ASAP7_75t_L, 186.732, 12.420
   c07_00, spare_c07_00_g01, BUFx2_ASAP7_75t_L, 187.110, 11.880
   c07_00, spare_c07_00_g02, NAND2x1_ASAP7_75t_L, 186.786, 11.880
   c07_00, spare_c07_00_g03, NAND3x1_ASAP7_75t_L, 187.164, 12.150
   c07_00, spare_c07_00_g04, NOR2x1_ASAP7_75t_L, 188.028, 12.690
   c07_00, spare_c07_00_g05, NOR3x1_ASAP7_75t_L, 186.948, 12.420
   c07_00, spare_c07_00_g06, AOI21x1_ASAP7_75t_L, 186.192, 11.880
   c07_00, spare_c07_00_g07, OAI21x1_ASAP7_75t_L, 186.192, 12.690
   c07_00, spare_c07_00_g08, AO22x1_ASAP7_75t_L, 186.894, 12.690
   c07_00, spare_c07_00_g09, OA22x2_ASAP7_75t_L, 186.192, 12.420
   c07_00, spare_c07_00_g10, XOR2x1_ASAP7_75t_L, 187.380, 12.690
   c07_00, spare_c07_00_g11, XNOR2x1_ASAP7_75t_L, 187.812, 11.880
   c07_00, spare_c07_00_g12, MAJx2_ASAP7_75t_L, 186.678, 12.150
   c07_00, spare_c07_00_tie, TIELOx1_ASAP7_75t_L, 186.732, 12.690
   c07_01, spare_c07_01_f0, SDFHx1_ASAP7_75t_L, 191.646, 38.340
   c07_01, spare_c07_01_f1, SDFHx1_ASAP7_75t_L, 192.456, 38.610
   c07_01, spare_c07_01_g00, INVx2_ASAP7_75t_L, 186.408, 36.990
   c07_01, spare_c07_01_g01, BUFx2_ASAP7_75t_L, 186.084, 37.260
   c07_01, spare_c07_01_g02, NAND2x1_ASAP7_75t_L, 186.138, 36.720
   c07_01, spare_c07_01_g03, NAND3x1_ASAP7_75t_L, 186.678, 36.720
   c07_01, spare_c07_01_g04, NOR2x1_ASAP7_75t_L, 186.084, 36.990
   c07_01, spare_c07_01_g05, NOR3x1_ASAP7_75t_L, 188.784, 37.530
   c07_01, spare_c07_01_g06, AOI21x1_ASAP7_75t_L, 186.030, 37.530
   c07_01, spare_c07_01_g07, OAI21x1_ASAP7_75t_L, 187.218, 37.260
   c07_01, spare_c07_01_g08, AO22x1_ASAP7_75t_L, 186.030, 38.070
   c07_01, spare_c07_01_g09, OA22x2_ASAP7_75t_L, 187.326, 37.530
   c07_01, spare_c07_01_g10, XOR2x1_ASAP7_75t_L, 188.946, 36.990
   c07_01, spare_c07_01_g11, XNOR2x1_ASAP7_75t_L, 186.678, 37.530
   c07_01, spare_c07_01_g12, MAJx2_ASAP7_75t_L, 186.624, 36.990
   c07_01, spare_c07_01_tie, TIELOx1_ASAP7_75t_L, 186.516, 37.530
   c07_02, spare_c07_02_f0, SDFHx1_ASAP7_75t_L, 187.920, 62.370
   c07_02, spare_c07_02_f1, SDFHx1_ASAP7_75t_L, 187.758, 62.100
   c07_02, spare_c07_02_g00, INVx2_ASAP7_75t_L, 186.246, 62.370
   c07_02, spare_c07_02_g01, BUFx2_ASAP7_75t_L, 186.678, 62.100
   c07_02, spare_c07_02_g02, NAND2x1_ASAP7_75t_L, 185.868, 61.830
   c07_02, spare_c07_02_g03, NAND3x1_ASAP7_75t_L, 186.840, 61.830
   c07_02, spare_c07_02_g04, NOR2x1_ASAP7_75t_L, 186.354, 62.100
   c07_02, spare_c07_02_g05, NOR3x1_ASAP7_75t_L, 187.002, 62.910
   c07_02, spare_c07_02_g06, AOI21x1_ASAP7_75t_L, 185.814, 62.370
   c07_02, spare_c07_02_g07, OAI21x1_ASAP7_75t_L, 185.706, 62.100
   c07_02, spare_c07_02_g08, AO22x1_ASAP7_75t_L, 186.786, 62.370
   c07_02, spare_c07_02_g09, OA22x2_ASAP7_75t_L, 186.948, 62.640
   c07_02, spare_c07_02_g10, XOR2x1_ASAP7_75t_L, 187.974, 62.640
   c07_02, spare_c07_02_g11, XNOR2x1_ASAP7_75t_L, 186.948, 62.100
   c07_02, spare_c07_02_g12, MAJx2_ASAP7_75t_L, 187.272, 62.370
   c07_02, spare_c07_02_tie, TIELOx1_ASAP7_75t_L, 186.354, 61.830
   c07_03, spare_c07_03_f0, SDFHx1_ASAP7_75t_L, 187.488, 87.750
   c07_03, spare_c07_03_f1, SDFHx1_ASAP7_75t_L, 188.136, 87.480
   c07_03, spare_c07_03_g00, INVx2_ASAP7_75t_L, 186.408, 87.480
   c07_03, spare_c07_03_g01, BUFx2_ASAP7_75t_L, 186.786, 87.480
   c07_03, spare_c07_03_g02, NAND2x1_ASAP7_75t_L, 186.516, 86.940
   c07_03, spare_c07_03_g03, NAND3x1_ASAP7_75t_L, 187.488, 87.480
   c07_03, spare_c07_03_g04, NOR2x1_ASAP7_75t_L, 186.354, 87.750
   c07_03, spare_c07_03_g05, NOR3x1_ASAP7_75t_L, 187.866, 87.210
   c07_03, spare_c07_03_g06, AOI21x1_ASAP7_75t_L, 186.084, 86.940
   c07_03, spare_c07_03_g07, OAI21x1_ASAP7_75t_L, 187.056, 87.480
   c07_03, spare_c07_03_g08, AO22x1_ASAP7_75t_L, 186.840, 86.940
   c07_03, spare_c07_03_g09, OA22x2_ASAP7_75t_L, 186.732, 87.750
   c07_03, spare_c07_03_g10, XOR2x1_ASAP7_75t_L, 186.624, 86.670
   c07_03, spare_c07_03_g11, XNOR2x1_ASAP7_75t_L, 187.488, 86.940
   c07_03, spare_c07_03_g12, MAJx2_ASAP7_75t_L, 187.380, 87.210
   c07_03, spare_c07_03_tie, TIELOx1_ASAP7_75t_L, 186.624, 87.480
   c07_04, spare_c07_04_f0, SDFHx1_ASAP7_75t_L, 187.758, 112.050
   c07_04, spare_c07_04_f1, SDFHx1_ASAP7_75t_L, 187.920, 112.320
   c07_04, spare_c07_04_g00, INVx2_ASAP7_75t_L, 187.596, 112.320
   c07_04, spare_c07_04_g01, BUFx2_ASAP7_75t_L, 186.516, 112.320
   c07_04, spare_c07_04_g02, NAND2x1_ASAP7_75t_L, 186.840, 112.050
   c07_04, spare_c07_04_g03, NAND3x1_ASAP7_75t_L, 187.002, 112.320
   c07_04, spare_c07_04_g04, NOR2x1_ASAP7_75t_L, 186.678, 112.590
   c07_04, spare_c07_04_g05, NOR3x1_ASAP7_75t_L, 187.164, 112.050
   c07_04, spare_c07_04_g06, AOI21x1_ASAP7_75t_L, 186.408, 112.050
   c07_04, spare_c07_04_g07, OAI21x1_ASAP7_75t_L, 186.246, 111.780
   c07_04, spare_c07_04_g08, AO22x1_ASAP7_75t_L, 187.380, 111.780
   c07_04, spare_c07_04_g09, OA22x2_ASAP7_75t_L, 187.002, 112.590
   c07_04, spare_c07_04_g10, XOR2x1_ASAP7_75t_L, 187.920, 112.590
   c07_04, spare_c07_04_g11, XNOR2x1_ASAP7_75t_L, 186.678, 111.780
   c07_04, spare_c07_04_g12, MAJx2_ASAP7_75t_L, 186.192, 112.590
   c07_04, spare_c07_04_tie, TIELOx1_ASAP7_75t_L, 186.786, 112.320
   c07_05, spare_c07_05_f0, SDFHx1_ASAP7_75t_L, 187.650, 137.700
   c07_05, spare_c07_05_f1, SDFHx1_ASAP7_75t_L, 187.434, 137.160
   c07_05, spare_c07_05_g00, INVx2_ASAP7_75t_L, 185.976, 137.160
   c07_05, spare_c07_05_g01, BUFx2_ASAP7_75t_L, 186.570, 137.430
   c07_05, spare_c07_05_g02, NAND2x1_ASAP7_75t_L, 186.192, 137.160
   c07_05, spare_c07_05_g03, NAND3x1_ASAP7_75t_L, 187.056, 137.700
   c07_05, spare_c07_05_g04, NOR2x1_ASAP7_75t_L, 186.516, 137.160
   c07_05, spare_c07_05_g05, NOR3x1_ASAP7_75t_L, 186.840, 137.160
   c07_05, spare_c07_05_g06, AOI21x1_ASAP7_75t_L, 186.840, 137.430
   c07_05, spare_c07_05_g07, OAI21x1_ASAP7_75t_L, 186.516, 136.890
   c07_05, spare_c07_05_g08, AO22x1_ASAP7_75t_L, 186.246, 137.700
   c07_05, spare_c07_05_g09, OA22x2_ASAP7_75t_L, 185.976, 136.890
   c07_05, spare_c07_05_g10, XOR2x1_ASAP7_75t_L, 187.920, 137.430
   c07_05, spare_c07_05_g11, XNOR2x1_ASAP7_75t_L, 187.272, 137.430
   c07_05, spare_c07_05_g12, MAJx2_ASAP7_75t_L, 186.084, 137.430
   c07_05, spare_c07_05_tie, TIELOx1_ASAP7_75t_L, 186.732, 137.700
   c07_06, spare_c07_06_f0, SDFHx1_ASAP7_75t_L, 184.680, 160.920
   c07_06, spare_c07_06_f1, SDFHx1_ASAP7_75t_L, 186.192, 160.920
   c07_06, spare_c07_06_g00, INVx2_ASAP7_75t_L, 184.950, 162.000
   c07_06, spare_c07_06_g01, BUFx2_ASAP7_75t_L, 185.166, 162.000
   c07_06, spare_c07_06_g02, NAND2x1_ASAP7_75t_L, 186.354, 162.000
   c07_06, spare_c07_06_g03, NAND3x1_ASAP7_75t_L, 186.732, 162.000
   c07_06, spare_c07_06_g04, NOR2x1_ASAP7_75t_L, 186.246, 161.730
   c07_06, spare_c07_06_g05, NOR3x1_ASAP7_75t_L, 187.380, 162.000
   c07_06, spare_c07_06_g06, AOI21x1_ASAP7_75t_L, 185.922, 162.000
   c07_06, spare_c07_06_g07, OAI21x1_ASAP7_75t_L, 185.814, 161.730
   c07_06, spare_c07_06_g08, AO22x1_ASAP7_75t_L, 186.894, 162.270
   c07_06, spare_c07_06_g09, OA22x2_ASAP7_75t_L, 187.488, 162.540
   c07_06, spare_c07_06_g10, XOR2x1_ASAP7_75t_L, 186.570, 161.730
   c07_06, spare_c07_06_g11, XNOR2x1_ASAP7_75t_L, 187.704, 161.730
   c07_06, spare_c07_06_g12, MAJx2_ASAP7_75t_L, 187.218, 161.730
   c07_06, spare_c07_06_tie, TIELOx1_ASAP7_75t_L, 185.760, 162.000
   c08_00, spare_c08_00_f0, SDFHx1_ASAP7_75t_L, 223.344, 12.960
   c08_00, spare_c08_00_f1, SDFHx1_ASAP7_75t_L, 222.912, 12.420
   c08_00, spare_c08_00_g00, INVx2_ASAP7_75t_L, 202.932, 12.150
   c08_00, spare_c08_00_g01, BUFx2_ASAP7_75t_L, 202.338, 11.880
   c08_00, spare_c08_00_g02, NAND2x1_ASAP7_75t_L, 203.148, 12.150
   c08_00, spare_c08_00_g03, NAND3x1_ASAP7_75t_L, 203.148, 11.340
   c08_00, spare_c08_00_g04, NOR2x1_ASAP7_75t_L, 203.472, 12.150
   c08_00, spare_c08_00_g05, NOR3x1_ASAP7_75t_L, 202.986, 12.690
   c08_00, spare_c08_00_g06, AOI21x1_ASAP7_75t_L, 202.878, 12.420
   c08_00, spare_c08_00_g07, OAI21x1_ASAP7_75t_L, 202.392, 12.420
   c08_00, spare_c08_00_g08, AO22x1_ASAP7_75t_L, 203.310, 12.960
   c08_00, spare_c08_00_g09, OA22x2_ASAP7_75t_L, 202.770, 12.960
   c08_00, spare_c08_00_g10, XOR2x1_ASAP7_75t_L, 203.148, 11.610
   c08_00, spare_c08_00_g11, XNOR2x1_ASAP7_75t_L, 202.338, 11.610
   c08_00, spare_c08_00_g12, MAJx2_ASAP7_75t_L, 203.310, 12.420
   c08_00, spare_c08_00_tie, TIELOx1_ASAP7_75t_L, 202.608, 11.880
   c08_01, spare_c08_01_f0, SDFHx1_ASAP7_75t_L, 222.912, 36.990
   c08_01, spare_c08_01_f1, SDFHx1_ASAP7_75t_L, 222.912, 36.450
   c08_01, spare_c08_01_g00, INVx2_ASAP7_75t_L, 203.094, 36.990
   c08_01, spare_c08_01_g01, BUFx2_ASAP7_75t_L, 203.094, 37.530
   c08_01, spare_c08_01_g02, NAND2x1_ASAP7_75t_L, 202.608, 36.990
   c08_01, spare_c08_01_g03, NAND3x1_ASAP7_75t_L, 202.284, 37.530
   c08_01, spare_c08_01_g04, NOR2x1_ASAP7_75t_L, 203.364, 37.530
   c08_01, spare_c08_01_g05, NOR3x1_ASAP7_75t_L, 202.230, 36.720
   c08_01, spare_c08_01_g06, AOI21x1_ASAP7_75t_L, 202.176, 37.800
   c08_01, spare_c08_01_g07, OAI21x1_ASAP7_75t_L, 202.122, 36.180
   c08_01, spare_c08_01_g08, AO22x1_ASAP7_75t_L, 203.148, 37.260
   c08_01, spare_c08_01_g09, OA22x2_ASAP7_75t_L, 202.122, 37.260
   c08_01, spare_c08_01_g10, XOR2x1_ASAP7_75t_L, 202.554, 36.180
   c08_01, spare_c08_01_g11, XNOR2x1_ASAP7_75t_L, 202.932, 37.800
   c08_01, spare_c08_01_g12, MAJx2_ASAP7_75t_L, 203.310, 36.990
   c08_01, spare_c08_01_tie, TIELOx1_ASAP7_75t_L, 202.932, 36.990
   c08_02, spare_c08_02_f0, SDFHx1_ASAP7_75t_L, 213.246, 62.100
   c08_02, spare_c08_02_f1, SDFHx1_ASAP7_75t_L, 213.084, 61.830
   c08_02, spare_c08_02_g00, INVx2_ASAP7_75t_L, 211.572, 62.100
   c08_02, spare_c08_02_g01, BUFx2_ASAP7_75t_L, 211.788, 62.370
   c08_02, spare_c08_02_g02, NAND2x1_ASAP7_75t_L, 212.166, 61.830
   c08_02, spare_c08_02_g03, NAND3x1_ASAP7_75t_L, 212.598, 61.290
   c08_02, spare_c08_02_g04, NOR2x1_ASAP7_75t_L, 211.788, 62.100
   c08_02, spare_c08_02_g05, NOR3x1_ASAP7_75t_L, 212.490, 61.830
   c08_02, spare_c08_02_g06, AOI21x1_ASAP7_75t_L, 212.004, 61.560
   c08_02, spare_c08_02_g07, OAI21x1_ASAP7_75t_L, 211.950, 61.290
   c08_02, spare_c08_02_g08, AO22x1_ASAP7_75t_L, 211.680, 61.830
   c08_02, spare_c08_02_g09, OA22x2_ASAP7_75t_L, 212.922, 62.370
   c08_02, spare_c08_02_g10, XOR2x1_ASAP7_75t_L, 212.598, 62.100
   c08_02, spare_c08_02_g11, XNOR2x1_ASAP7_75t_L, 212.274, 62.370
   c08_02, spare_c08_02_g12, MAJx2_ASAP7_75t_L, 212.112, 62.100
   c08_02, spare_c08_02_tie, TIELOx1_ASAP7_75t_L, 211.626, 62.370
   c08_03, spare_c08_03_f0, SDFHx1_ASAP7_75t_L, 212.328, 84.510
   c08_03, spare_c08_03_f1, SDFHx1_ASAP7_75t_L, 212.652, 84.780
   c08_03, spare_c08_03_g00, INVx2_ASAP7_75t_L, 211.194, 84.240
   c08_03, spare_c08_03_g01, BUFx2_ASAP7_75t_L, 210.924, 84.240
   c08_03, spare_c08_03_g02, NAND2x1_ASAP7_75t_L, 211.410, 84.510
   c08_03, spare_c08_03_g03, NAND3x1_ASAP7_75t_L, 211.734, 84.240
   c08_03, spare_c08_03_g04, NOR2x1_ASAP7_75t_L, 211.356, 84.780
   c08_03, spare_c08_03_g05, NOR3x1_ASAP7_75t_L, 212.490, 83.970
   c08_03, spare_c08_03_g06, AOI21x1_ASAP7_75t_L, 212.004, 83.970
   c08_03, spare_c08_03_g07, OAI21x1_ASAP7_75t_L, 212.220, 84.780
   c08_03, spare_c08_03_g08, AO22x1_ASAP7_75t_L, 210.870, 84.780
   c08_03, spare_c08_03_g09, OA22x2_ASAP7_75t_L, 211.788, 84.510
   c08_03, spare_c08_03_g10, XOR2x1_ASAP7_75t_L, 212.328, 84.240
   c08_03, spare_c08_03_g11, XNOR2x1_ASAP7_75t_L, 212.976, 84.240
   c08_03, spare_c08_03_g12, MAJx2_ASAP7_75t_L, 211.734, 84.780
   c08_03, spare_c08_03_tie, TIELOx1_ASAP7_75t_L, 211.410, 84.240
   c09_00, spare_c09_00_f0, SDFHx1_ASAP7_75t_L, 234.792, 12.150
   c09_00, spare_c09_00_f1, SDFHx1_ASAP7_75t_L, 234.036, 12.420
   c09_00, spare_c09_00_g00, INVx2_ASAP7_75t_L, 235.494, 12.420
   c09_00, spare_c09_00_g01, BUFx2_ASAP7_75t_L, 235.386, 11.340
   c09_00, spare_c09_00_g02, NAND2x1_ASAP7_75t_L, 235.170, 12.690
   c09_00, spare_c09_00_g03, NAND3x1_ASAP7_75t_L, 235.656, 11.070
   c09_00, spare_c09_00_g04, NOR2x1_ASAP7_75t_L, 235.710, 12.420
   c09_00, spare_c09_00_g05, NOR3x1_ASAP7_75t_L, 235.062, 11.070
   c09_00, spare_c09_00_g06, AOI21x1_ASAP7_75t_L, 236.304, 11.340
   c09_00, spare_c09_00_g07, OAI21x1_ASAP7_75t_L, 235.386, 12.960
   c09_00, spare_c09_00_g08, AO22x1_ASAP7_75t_L, 236.250, 12.690
   c09_00, spare_c09_00_g09, OA22x2_ASAP7_75t_L, 236.142, 12.420
   c09_00, spare_c09_00_g10, XOR2x1_ASAP7_75t_L, 236.034, 12.960
   c09_00, spare_c09_00_g11, XNOR2x1_ASAP7_75t_L, 235.602, 12.690
   c09_00, spare_c09_00_g12, MAJx2_ASAP7_75t_L, 235.440, 11.880
   c09_00, spare_c09_00_tie, TIELOx1_ASAP7_75t_L, 235.224, 12.960
   c09_01, spare_c09_01_f0, SDFHx1_ASAP7_75t_L, 234.306, 36.720
   c09_01, spare_c09_01_f1, SDFHx1_ASAP7_75t_L, 234.792, 36.450
   c09_01, spare_c09_01_g00, INVx2_ASAP7_75t_L, 235.494, 38.070
   c09_01, spare_c09_01_g01, BUFx2_ASAP7_75t_L, 234.792, 37.260
   c09_01, spare_c09_01_g02, NAND2x1_ASAP7_75t_L, 235.818, 37.800
   c09_01, spare_c09_01_g03, NAND3x1_ASAP7_75t_L, 235.548, 35.640
   c09_01, spare_c09_01_g04, NOR2x1_ASAP7_75t_L, 235.224, 37.260
   c09_01, spare_c09_01_g05, NOR3x1_ASAP7_75t_L, 235.710, 38.070
   c09_01, spare_c09_01_g06, AOI21x1_ASAP7_75t_L, 235.980, 36.180
   c09_01, spare_c09_01_g07, OAI21x1_ASAP7_75t_L, 236.034, 37.260
   c09_01, spare_c09_01_g08, AO22x1_ASAP7_75t_L, 235.548, 37.260
   c09_01, spare_c09_01_g09, OA22x2_ASAP7_75t_L, 234.414, 36.990
   c09_01, spare_c09_01_g10, XOR2x1_ASAP7_75t_L, 235.332, 36.180
   c09_01, spare_c09_01_g11, XNOR2x1_ASAP7_75t_L, 235.818, 36.720
   c09_01, spare_c09_01_g12, MAJx2_ASAP7_75t_L, 235.332, 37.800
   c09_01, spare_c09_01_tie, TIELOx1_ASAP7_75t_L, 235.062, 37.260
   c09_02, spare_c09_02_f0, SDFHx1_ASAP7_75t_L, 238.032, 62.370
   c09_02, spare_c09_02_f1, SDFHx1_ASAP7_75t_L, 237.978, 62.100
   c09_02, spare_c09_02_g00, INVx2_ASAP7_75t_L, 236.574, 61.830
   c09_02, spare_c09_02_g01, BUFx2_ASAP7_75t_L, 236.790, 61.830
   c09_02, spare_c09_02_g02, NAND2x1_ASAP7_75t_L, 236.250, 61.830
   c09_02, spare_c09_02_g03, NAND3x1_ASAP7_75t_L, 237.168, 62.640
   c09_02, spare_c09_02_g04, NOR2x1_ASAP7_75t_L, 236.034, 62.100
   c09_02, spare_c09_02_g05, NOR3x1_ASAP7_75t_L, 236.898, 63.180
   c09_02, spare_c09_02_g06, AOI21x1_ASAP7_75t_L, 237.114, 62.100
   c09_02, spare_c09_02_g07, OAI21x1_ASAP7_75t_L, 237.546, 62.100
   c09_02, spare_c09_02_g08, AO22x1_ASAP7_75t_L, 236.628, 62.100
   c09_02, spare_c09_02_g09, OA22x2_ASAP7_75t_L, 237.222, 61.830
   c09_02, spare_c09_02_g10, XOR2x1_ASAP7_75t_L, 237.060, 62.910
   c09_02, spare_c09_02_g11, XNOR2x1_ASAP7_75t_L, 236.412, 62.910
   c09_02, spare_c09_02_g12, MAJx2_ASAP7_75t_L, 236.898, 62.370
   c09_02, spare_c09_02_tie, TIELOx1_ASAP7_75t_L, 236.088, 61.830
   c09_03, spare_c09_03_f0, SDFHx1_ASAP7_75t_L, 237.816, 84.510
   c09_03, spare_c09_03_f1, SDFHx1_ASAP7_75t_L, 237.924, 84.780
   c09_03, spare_c09_03_g00, INVx2_ASAP7_75t_L, 236.682, 84.510
   c09_03, spare_c09_03_g01, BUFx2_ASAP7_75t_L, 236.250, 84.510
   c09_03, spare_c09_03_g02, NAND2x1_ASAP7_75t_L, 236.898, 84.510
   c09_03, spare_c09_03_g03, NAND3x1_ASAP7_75t_L, 236.196, 84.240
   c09_03, spare_c09_03_g04, NOR2x1_ASAP7_75t_L, 236.520, 84.780
   c09_03, spare_c09_03_g05, NOR3x1_ASAP7_75t_L, 237.222, 84.510
   c09_03, spare_c09_03_g06, AOI21x1_ASAP7_75t_L, 237.060, 83.970
   c09_03, spare_c09_03_g07, OAI21x1_ASAP7_75t_L, 236.844, 84.780
   c09_03, spare_c09_03_g08, AO22x1_ASAP7_75t_L, 236.034, 84.780
   c09_03, spare_c09_03_g09, OA22x2_ASAP7_75t_L, 236.790, 84.240
   c09_03, spare_c09_03_g10, XOR2x1_ASAP7_75t_L, 237.330, 84.240
   c09_03, spare_c09_03_g11, XNOR2x1_ASAP7_75t_L, 237.978, 84.240
   c09_03, spare_c09_03_g12, MAJx2_ASAP7_75t_L, 237.276, 84.780
   c09_03, spare_c09_03_tie, TIELOx1_ASAP7_75t_L, 236.520, 84.510
   c10_00, spare_c10_00_f0, SDFHx1_ASAP7_75t_L, 274.428, 12.690
   c10_00, spare_c10_00_f1, SDFHx1_ASAP7_75t_L, 274.428, 12.150
   c10_00, spare_c10_00_g00, INVx2_ASAP7_75t_L, 274.158, 12.150
   c10_00, spare_c10_00_g01, BUFx2_ASAP7_75t_L, 273.240, 11.880
   c10_00, spare_c10_00_g02, NAND2x1_ASAP7_75t_L, 273.510, 11.880
   c10_00, spare_c10_00_g03, NAND3x1_ASAP7_75t_L, 273.564, 12.150
   c10_00, spare_c10_00_g04, NOR2x1_ASAP7_75t_L, 273.240, 12.150
   c10_00, spare_c10_00_g05, NOR3x1_ASAP7_75t_L, 273.348, 12.960
   c10_00, spare_c10_00_g06, AOI21x1_ASAP7_75t_L, 272.646, 11.880
   c10_00, spare_c10_00_g07, OAI21x1_ASAP7_75t_L, 272.808, 12.150
   c10_00, spare_c10_00_g08, AO22x1_ASAP7_75t_L, 272.862, 12.960
   c10_00, spare_c10_00_g09, OA22x2_ASAP7_75t_L, 272.700, 12.690
   c10_00, spare_c10_00_g10, XOR2x1_ASAP7_75t_L, 273.834, 11.880
   c10_00, spare_c10_00_g11, XNOR2x1_ASAP7_75t_L, 273.402, 12.420
   c10_00, spare_c10_00_g12, MAJx2_ASAP7_75t_L, 273.402, 12.690
   c10_00, spare_c10_00_tie, TIELOx1_ASAP7_75t_L, 273.078, 11.880
   c10_01, spare_c10_01_f0, SDFHx1_ASAP7_75t_L, 262.980, 45.360
   c10_01, spare_c10_01_f1, SDFHx1_ASAP7_75t_L, 263.952, 45.900
   c10_01, spare_c10_01_g00, INVx2_ASAP7_75t_L, 261.360, 46.170
   c10_01, spare_c10_01_g01, BUFx2_ASAP7_75t_L, 261.144, 45.630
   c10_01, spare_c10_01_g02, NAND2x1_ASAP7_75t_L, 262.656, 45.360
   c10_01, spare_c10_01_g03, NAND3x1_ASAP7_75t_L, 262.494, 45.630
   c10_01, spare_c10_01_g04, NOR2x1_ASAP7_75t_L, 260.712, 45.900
   c10_01, spare_c10_01_g05, NOR3x1_ASAP7_75t_L, 261.684, 46.170
   c10_01, spare_c10_01_g06, AOI21x1_ASAP7_75t_L, 260.712, 45.630
   c10_01, spare_c10_01_g07, OAI21x1_ASAP7_75t_L, 262.062, 45.630
   c10_01, spare_c10_01_g08, AO22x1_ASAP7_75t_L, 261.252, 45.360
   c10_01, spare_c10_01_g09, OA22x2_ASAP7_75t_L, 262.116, 45.360
   c10_01, spare_c10_01_g10, XOR2x1_ASAP7_75t_L, 263.736, 46.170
   c10_01, spare_c10_01_g11, XNOR2x1_ASAP7_75t_L, 263.088, 45.630
   c10_01, spare_c10_01_g12, MAJx2_ASAP7_75t_L, 261.576, 45.630
   c10_01, spare_c10_01_tie, TIELOx1_ASAP7_75t_L, 261.414, 45.630
   c10_02, spare_c10_02_f0, SDFHx1_ASAP7_75t_L, 263.466, 61.830
   c10_02, spare_c10_02_f1, SDFHx1_ASAP7_75t_L, 263.466, 62.100
   c10_02, spare_c10_02_g00, INVx2_ASAP7_75t_L, 260.658, 62.910
   c10_02, spare_c10_02_g01, BUFx2_ASAP7_75t_L, 261.414, 62.640
   c10_02, spare_c10_02_g02, NAND2x1_ASAP7_75t_L, 261.090, 62.640
   c10_02, spare_c10_02_g03, NAND3x1_ASAP7_75t_L, 262.062, 62.910
   c10_02, spare_c10_02_g04, NOR2x1_ASAP7_75t_L, 261.036, 62.910
   c10_02, spare_c10_02_g05, NOR3x1_ASAP7_75t_L, 261.252, 62.100
   c10_02, spare_c10_02_g06, AOI21x1_ASAP7_75t_L, 261.468, 61.830
   c10_02, spare_c10_02_g07, OAI21x1_ASAP7_75t_L, 262.278, 62.370
   c10_02, spare_c10_02_g08, AO22x1_ASAP7_75t_L, 260.658, 62.370
   c10_02, spare_c10_02_g09, OA22x2_ASAP7_75t_L, 260.550, 62.640
   c10_02, spare_c10_02_g10, XOR2x1_ASAP7_75t_L, 262.170, 62.640
   c10_02, spare_c10_02_g11, XNOR2x1_ASAP7_75t_L, 262.278, 62.100
   c10_02, spare_c10_02_g12, MAJx2_ASAP7_75t_L, 261.144, 62.370
   c10_02, spare_c10_02_tie, TIELOx1_ASAP7_75t_L, 260.874, 62.910
   c10_03, spare_c10_03_f0, SDFHx1_ASAP7_75t_L, 262.926, 84.780
   c10_03, spare_c10_03_f1, SDFHx1_ASAP7_75t_L, 262.980, 84.510
   c10_03, spare_c10_03_g00, INVx2_ASAP7_75t_L, 261.144, 84.780
   c10_03, spare_c10_03_g01, BUFx2_ASAP7_75t_L, 262.008, 84.780
   c10_03, spare_c10_03_g02, NAND2x1_ASAP7_75t_L, 261.684, 84.780
   c10_03, spare_c10_03_g03, NAND3x1_ASAP7_75t_L, 261.954, 83.970
   c10_03, spare_c10_03_g04, NOR2x1_ASAP7_75t_L, 261.468, 84.510
   c10_03, spare_c10_03_g05, NOR3x1_ASAP7_75t_L, 262.386, 84.510
   c10_03, spare_c10_03_g06, AOI21x1_ASAP7_75t_L, 261.036, 84.510
   c10_03, spare_c10_03_g07, OAI21x1_ASAP7_75t_L, 261.792, 84.510
   c10_03, spare_c10_03_g08, AO22x1_ASAP7_75t_L, 261.252, 84.240
   c10_03, spare_c10_03_g09, OA22x2_ASAP7_75t_L, 262.656, 84.240
   c10_03, spare_c10_03_g10, XOR2x1_ASAP7_75t_L, 261.846, 84.240
   c10_03, spare_c10_03_g11, XNOR2x1_ASAP7_75t_L, 262.278, 84.780
   c10_03, spare_c10_03_g12, MAJx2_ASAP7_75t_L, 261.414, 83.970
   c10_03, spare_c10_03_tie, TIELOx1_ASAP7_75t_L, 261.468, 84.780
   c11_00, spare_c11_00_f0, SDFHx1_ASAP7_75t_L, 284.256, 12.150
   c11_00, spare_c11_00_f1, SDFHx1_ASAP7_75t_L, 285.120, 11.880
   c11_00, spare_c11_00_g00, INVx2_ASAP7_75t_L, 284.742, 12.960
   c11_00, spare_c11_00_g01, BUFx2_ASAP7_75t_L, 284.472, 12.960
   c11_00, spare_c11_00_g02, NAND2x1_ASAP7_75t_L, 285.282, 12.960
   c11_00, spare_c11_00_g03, NAND3x1_ASAP7_75t_L, 285.714, 11.340
   c11_00, spare_c11_00_g04, NOR2x1_ASAP7_75t_L, 284.634, 11.610
   c11_00, spare_c11_00_g05, NOR3x1_ASAP7_75t_L, 285.714, 12.150
   c11_00, spare_c11_00_g06, AOI21x1_ASAP7_75t_L, 285.228, 11.610
   c11_00, spare_c11_00_g07, OAI21x1_ASAP7_75t_L, 285.336, 12.690
   c11_00, spare_c11_00_g08, AO22x1_ASAP7_75t_L, 285.444, 12.420
   c11_00, spare_c11_00_g09, OA22x2_ASAP7_75t_L, 285.930, 12.420
   c11_00, spare_c11_00_g10, XOR2x1_ASAP7_75t_L, 285.822, 12.690
   c11_00, spare_c11_00_g11, XNOR2x1_ASAP7_75t_L, 285.714, 11.610
   c11_00, spare_c11_00_g12, MAJx2_ASAP7_75t_L, 285.228, 11.340
   c11_00, spare_c11_00_tie, TIELOx1_ASAP7_75t_L, 284.958, 12.960
   c11_01, spare_c11_01_f0, SDFHx1_ASAP7_75t_L, 284.256, 37.260
   c11_01, spare_c11_01_f1, SDFHx1_ASAP7_75t_L, 285.120, 36.990
   c11_01, spare_c11_01_g00, INVx2_ASAP7_75t_L, 285.606, 37.260
   c11_01, spare_c11_01_g01, BUFx2_ASAP7_75t_L, 285.228, 37.800
   c11_01, spare_c11_01_g02, NAND2x1_ASAP7_75t_L, 285.552, 37.530
   c11_01, spare_c11_01_g03, NAND3x1_ASAP7_75t_L, 285.444, 36.720
   c11_01, spare_c11_01_g04, NOR2x1_ASAP7_75t_L, 285.228, 36.180
   c11_01, spare_c11_01_g05, NOR3x1_ASAP7_75t_L, 285.552, 36.180
   c11_01, spare_c11_01_g06, AOI21x1_ASAP7_75t_L, 284.310, 36.180
   c11_01, spare_c11_01_g07, OAI21x1_ASAP7_75t_L, 285.660, 38.070
   c11_01, spare_c11_01_g08, AO22x1_ASAP7_75t_L, 285.822, 37.260
   c11_01, spare_c11_01_g09, OA22x2_ASAP7_75t_L, 284.688, 37.800
   c11_01, spare_c11_01_g10, XOR2x1_ASAP7_75t_L, 284.472, 37.530
   c11_01, spare_c11_01_g11, XNOR2x1_ASAP7_75t_L, 285.498, 37.800
   c11_01, spare_c11_01_g12, MAJx2_ASAP7_75t_L, 284.742, 36.180
   c11_01, spare_c11_01_tie, TIELOx1_ASAP7_75t_L, 285.876, 37.530
   c11_02, spare_c11_02_f0, SDFHx1_ASAP7_75t_L, 287.820, 62.640
   c11_02, spare_c11_02_f1, SDFHx1_ASAP7_75t_L, 287.712, 62.370
   c11_02, spare_c11_02_g00, INVx2_ASAP7_75t_L, 286.308, 62.100
   c11_02, spare_c11_02_g01, BUFx2_ASAP7_75t_L, 286.956, 61.830
   c11_02, spare_c11_02_g02, NAND2x1_ASAP7_75t_L, 286.632, 61.830
   c11_02, spare_c11_02_g03, NAND3x1_ASAP7_75t_L, 287.766, 61.830
   c11_02, spare_c11_02_g04, NOR2x1_ASAP7_75t_L, 286.632, 62.370
   c11_02, spare_c11_02_g05, NOR3x1_ASAP7_75t_L, 287.226, 62.640
   c11_02, spare_c11_02_g06, AOI21x1_ASAP7_75t_L, 287.334, 61.830
   c11_02, spare_c11_02_g07, OAI21x1_ASAP7_75t_L, 286.200, 61.830
   c11_02, spare_c11_02_g08, AO22x1_ASAP7_75t_L, 286.362, 62.640
   c11_02, spare_c11_02_g09, OA22x2_ASAP7_75t_L, 287.118, 62.370
   c11_02, spare_c11_02_g10, XOR2x1_ASAP7_75t_L, 287.658, 61.560
   c11_02, spare_c11_02_g11, XNOR2x1_ASAP7_75t_L, 286.524, 62.100
   c11_02, spare_c11_02_g12, MAJx2_ASAP7_75t_L, 287.226, 62.100
   c11_02, spare_c11_02_tie, TIELOx1_ASAP7_75t_L, 286.956, 62.370
   c11_03, spare_c11_03_f0, SDFHx1_ASAP7_75t_L, 287.442, 84.510
   c11_03, spare_c11_03_f1, SDFHx1_ASAP7_75t_L, 287.766, 84.240
   c11_03, spare_c11_03_g00, INVx2_ASAP7_75t_L, 286.362, 83.970
   c11_03, spare_c11_03_g01, BUFx2_ASAP7_75t_L, 286.200, 84.240
   c11_03, spare_c11_03_g02, NAND2x1_ASAP7_75t_L, 286.632, 84.780
   c11_03, spare_c11_03_g03, NAND3x1_ASAP7_75t_L, 287.010, 83.970
   c11_03, spare_c11_03_g04, NOR2x1_ASAP7_75t_L, 287.172, 84.780
   c11_03, spare_c11_03_g05, NOR3x1_ASAP7_75t_L, 287.226, 83.700
   c11_03, spare_c11_03_g06, AOI21x1_ASAP7_75t_L, 286.200, 83.430
   c11_03, spare_c11_03_g07, OAI21x1_ASAP7_75t_L, 286.794, 83.700
   c11_03, spare_c11_03_g08, AO22x1_ASAP7_75t_L, 286.308, 83.700
   c11_03, spare_c11_03_g09, OA22x2_ASAP7_75t_L, 287.226, 84.240
   c11_03, spare_c11_03_g10, XOR2x1_ASAP7_75t_L, 287.226, 83.430
   c11_03, spare_c11_03_g11, XNOR2x1_ASAP7_75t_L, 287.820, 83.700
   c11_03, spare_c11_03_g12, MAJx2_ASAP7_75t_L, 286.740, 84.240
   c11_03, spare_c11_03_tie, TIELOx1_ASAP7_75t_L, 286.470, 84.240
   c12_00, spare_c12_00_f0, SDFHx1_ASAP7_75t_L, 312.660, 11.880
   c12_00, spare_c12_00_f1, SDFHx1_ASAP7_75t_L, 313.092, 12.420
   c12_00, spare_c12_00_g00, INVx2_ASAP7_75t_L, 311.958, 12.420
   c12_00, spare_c12_00_g01, BUFx2_ASAP7_75t_L, 312.174, 12.420
   c12_00, spare_c12_00_g02, NAND2x1_ASAP7_75t_L, 311.634, 11.880
   c12_00, spare_c12_00_g03, NAND3x1_ASAP7_75t_L, 312.066, 12.690
   c12_00, spare_c12_00_g04, NOR2x1_ASAP7_75t_L, 312.876, 12.960
   c12_00, spare_c12_00_g05, NOR3x1_ASAP7_75t_L, 312.498, 12.150
   c12_00, spare_c12_00_g06, AOI21x1_ASAP7_75t_L, 311.472, 12.690
   c12_00, spare_c12_00_g07, OAI21x1_ASAP7_75t_L, 312.444, 12.960
   c12_00, spare_c12_00_g08, AO22x1_ASAP7_75t_L, 311.904, 12.150
   c12_00, spare_c12_00_g09, OA22x2_ASAP7_75t_L, 312.120, 11.880
   c12_00, spare_c12_00_g10, XOR2x1_ASAP7_75t_L, 311.310, 12.420
   c12_00, spare_c12_00_g11, XNOR2x1_ASAP7_75t_L, 312.444, 12.420
   c12_00, spare_c12_00_g12, MAJx2_ASAP7_75t_L, 311.364, 12.150
   c12_00, spare_c12_00_tie, TIELOx1_ASAP7_75t_L, 311.904, 12.690
   c12_01, spare_c12_01_f0, SDFHx1_ASAP7_75t_L, 312.552, 36.990
   c12_01, spare_c12_01_f1, SDFHx1_ASAP7_75t_L, 312.822, 37.260
   c12_01, spare_c12_01_g00, INVx2_ASAP7_75t_L, 311.742, 36.990
   c12_01, spare_c12_01_g01, BUFx2_ASAP7_75t_L, 311.256, 36.720
   c12_01, spare_c12_01_g02, NAND2x1_ASAP7_75t_L, 311.418, 37.260
   c12_01, spare_c12_01_g03, NAND3x1_ASAP7_75t_L, 312.282, 37.530
   c12_01, spare_c12_01_g04, NOR2x1_ASAP7_75t_L, 311.418, 36.990
   c12_01, spare_c12_01_g05, NOR3x1_ASAP7_75t_L, 311.958, 36.990
   c12_01, spare_c12_01_g06, AOI21x1_ASAP7_75t_L, 311.850, 37.260
   c12_01, spare_c12_01_g07, OAI21x1_ASAP7_75t_L, 311.418, 36.450
   c12_01, spare_c12_01_g08, AO22x1_ASAP7_75t_L, 311.202, 37.530
   c12_01, spare_c12_01_g09, OA22x2_ASAP7_75t_L, 312.282, 37.260
   c12_01, spare_c12_01_g10, XOR2x1_ASAP7_75t_L, 311.904, 36.720
   c12_01, spare_c12_01_g11, XNOR2x1_ASAP7_75t_L, 312.552, 36.720
   c12_01, spare_c12_01_g12, MAJx2_ASAP7_75t_L, 311.742, 37.530
   c12_01, spare_c12_01_tie, TIELOx1_ASAP7_75t_L, 312.606, 36.450
   c12_02, spare_c12_02_f0, SDFHx1_ASAP7_75t_L, 312.552, 62.370
   c12_02, spare_c12_02_f1, SDFHx1_ASAP7_75t_L, 313.254, 62.100
   c12_02, spare_c12_02_g00, INVx2_ASAP7_75t_L, 311.202, 62.370
   c12_02, spare_c12_02_g01, BUFx2_ASAP7_75t_L, 311.418, 62.370
   c12_02, spare_c12_02_g02, NAND2x1_ASAP7_75t_L, 311.796, 62.100
   c12_02, spare_c12_02_g03, NAND3x1_ASAP7_75t_L, 312.174, 62.640
   c12_02, spare_c12_02_g04, NOR2x1_ASAP7_75t_L, 311.256, 61.830
   c12_02, spare_c12_02_g05, NOR3x1_ASAP7_75t_L, 312.768, 61.830
   c12_02, spare_c12_02_g06, AOI21x1_ASAP7_75t_L, 312.120, 62.100
   c12_02, spare_c12_02_g07, OAI21x1_ASAP7_75t_L, 312.336, 61.830
   c12_02, spare_c12_02_g08, AO22x1_ASAP7_75t_L, 311.688, 62.370
   c12_02, spare_c12_02_g09, OA22x2_ASAP7_75t_L, 311.580, 62.640
   c12_02, spare_c12_02_g10, XOR2x1_ASAP7_75t_L, 312.768, 62.640
   c12_02, spare_c12_02_g11, XNOR2x1_ASAP7_75t_L, 311.688, 61.830
   c12_02, spare_c12_02_g12, MAJx2_ASAP7_75t_L, 311.148, 62.100
   c12_02, spare_c12_02_tie, TIELOx1_ASAP7_75t_L, 311.634, 62.100
   c12_03, spare_c12_03_f0, SDFHx1_ASAP7_75t_L, 312.606, 84.240
   c12_03, spare_c12_03_f1, SDFHx1_ASAP7_75t_L, 312.984, 84.510
   c12_03, spare_c12_03_g00, INVx2_ASAP7_75t_L, 312.066, 84.510
   c12_03, spare_c12_03_g01, BUFx2_ASAP7_75t_L, 311.796, 84.510
   c12_03, spare_c12_03_g02, NAND2x1_ASAP7_75t_L, 311.796, 84.240
   c12_03, spare_c12_03_g03, NAND3x1_ASAP7_75t_L, 311.634, 83.700
   c12_03, spare_c12_03_g04, NOR2x1_ASAP7_75t_L, 311.472, 84.240
   c12_03, spare_c12_03_g05, NOR3x1_ASAP7_75t_L, 312.066, 83.970
   c12_03, spare_c12_03_g06, AOI21x1_ASAP7_75t_L, 311.256, 84.510
   c12_03, spare_c12_03_g07, OAI21x1_ASAP7_75t_L, 311.634, 83.970
   c12_03, spare_c12_03_g08, AO22x1_ASAP7_75t_L, 311.148, 83.700
   c12_03, spare_c12_03_g09, OA22x2_ASAP7_75t_L, 312.282, 84.510
   c12_03, spare_c12_03_g10, XOR2x1_ASAP7_75t_L, 312.660, 83.970
   c12_03, spare_c12_03_g11, XNOR2x1_ASAP7_75t_L, 312.714, 83.700
   c12_03, spare_c12_03_g12, MAJx2_ASAP7_75t_L, 312.120, 84.240
   c12_03, spare_c12_03_tie, TIELOx1_ASAP7_75t_L, 311.256, 83.970
   c13_00, spare_c13_00_f0, SDFHx1_ASAP7_75t_L, 337.230, 12.420
   c13_00, spare_c13_00_f1, SDFHx1_ASAP7_75t_L, 337.230, 12.690
   c13_00, spare_c13_00_g00, INVx2_ASAP7_75t_L, 336.528, 12.420
   c13_00, spare_c13_00_g01, BUFx2_ASAP7_75t_L, 336.312, 12.690
   c13_00, spare_c13_00_g02, NAND2x1_ASAP7_75t_L, 336.474, 12.150
   c13_00, spare_c13_00_g03, NAND3x1_ASAP7_75t_L, 336.636, 12.690
   c13_00, spare_c13_00_g04, NOR2x1_ASAP7_75t_L, 335.988, 12.690
   c13_00, spare_c13_00_g05, NOR3x1_ASAP7_75t_L, 336.042, 11.880
   c13_00, spare_c13_00_g06, AOI21x1_ASAP7_75t_L, 335.934, 12.420
   c13_00, spare_c13_00_g07, OAI21x1_ASAP7_75t_L, 336.906, 12.150
   c13_00, spare_c13_00_g08, AO22x1_ASAP7_75t_L, 337.338, 12.150
   c13_00, spare_c13_00_g09, OA22x2_ASAP7_75t_L, 336.798, 11.880
   c13_00, spare_c13_00_g10, XOR2x1_ASAP7_75t_L, 337.716, 11.880
   c13_00, spare_c13_00_g11, XNOR2x1_ASAP7_75t_L, 337.824, 12.150
   c13_00, spare_c13_00_g12, MAJx2_ASAP7_75t_L, 336.744, 12.420
   c13_00, spare_c13_00_tie, TIELOx1_ASAP7_75t_L, 336.366, 12.420
   c13_01, spare_c13_01_f0, SDFHx1_ASAP7_75t_L, 336.906, 37.260
   c13_01, spare_c13_01_f1, SDFHx1_ASAP7_75t_L, 337.014, 37.530
   c13_01, spare_c13_01_g00, INVx2_ASAP7_75t_L, 336.366, 36.720
   c13_01, spare_c13_01_g01, BUFx2_ASAP7_75t_L, 335.718, 36.990
   c13_01, spare_c13_01_g02, NAND2x1_ASAP7_75t_L, 336.042, 36.720
   c13_01, spare_c13_01_g03, NAND3x1_ASAP7_75t_L, 336.420, 37.530
   c13_01, spare_c13_01_g04, NOR2x1_ASAP7_75t_L, 336.150, 36.990
   c13_01, spare_c13_01_g05, NOR3x1_ASAP7_75t_L, 337.230, 36.990
   c13_01, spare_c13_01_g06, AOI21x1_ASAP7_75t_L, 335.610, 36.720
   c13_01, spare_c13_01_g07, OAI21x1_ASAP7_75t_L, 335.826, 37.260
   c13_01, spare_c13_01_g08, AO22x1_ASAP7_75t_L, 336.312, 37.260
   c13_01, spare_c13_01_g09, OA22x2_ASAP7_75t_L, 336.690, 36.720
   c13_01, spare_c13_01_g10, XOR2x1_ASAP7_75t_L, 337.824, 36.990
   c13_01, spare_c13_01_g11, XNOR2x1_ASAP7_75t_L, 337.338, 36.720
   c13_01, spare_c13_01_g12, MAJx2_ASAP7_75t_L, 336.744, 36.990
   c13_01, spare_c13_01_tie, TIELOx1_ASAP7_75t_L, 335.988, 36.990
   c13_02, spare_c13_02_f0, SDFHx1_ASAP7_75t_L, 337.068, 62.100
   c13_02, spare_c13_02_f1, SDFHx1_ASAP7_75t_L, 336.960, 62.640
   c13_02, spare_c13_02_g00, INVx2_ASAP7_75t_L, 336.042, 62.370
   c13_02, spare_c13_02_g01, BUFx2_ASAP7_75t_L, 336.582, 62.640
   c13_02, spare_c13_02_g02, NAND2x1_ASAP7_75t_L, 336.258, 62.100
   c13_02, spare_c13_02_g03, NAND3x1_ASAP7_75t_L, 337.662, 61.830
   c13_02, spare_c13_02_g04, NOR2x1_ASAP7_75t_L, 335.934, 62.100
   c13_02, spare_c13_02_g05, NOR3x1_ASAP7_75t_L, 337.176, 62.370
   c13_02, spare_c13_02_g06, AOI21x1_ASAP7_75t_L, 336.474, 61.830
   c13_02, spare_c13_02_g07, OAI21x1_ASAP7_75t_L, 335.934, 61.830
   c13_02, spare_c13_02_g08, AO22x1_ASAP7_75t_L, 336.690, 62.370
   c13_02, spare_c13_02_g09, OA22x2_ASAP7_75t_L, 337.770, 62.370
   c13_02, spare_c13_02_g10, XOR2x1_ASAP7_75t_L, 335.880, 62.640
   c13_02, spare_c13_02_g11, XNOR2x1_ASAP7_75t_L, 337.014, 61.830
   c13_02, spare_c13_02_g12, MAJx2_ASAP7_75t_L, 336.582, 62.100
   c13_02, spare_c13_02_tie, TIELOx1_ASAP7_75t_L, 336.258, 62.370
   c13_03, spare_c13_03_f0, SDFHx1_ASAP7_75t_L, 337.662, 84.510
   c13_03, spare_c13_03_f1, SDFHx1_ASAP7_75t_L, 337.662, 84.240
   c13_03, spare_c13_03_g00, INVx2_ASAP7_75t_L, 336.042, 84.510
   c13_03, spare_c13_03_g01, BUFx2_ASAP7_75t_L, 336.420, 84.510
   c13_03, spare_c13_03_g02, NAND2x1_ASAP7_75t_L, 336.150, 83.700
   c13_03, spare_c13_03_g03, NAND3x1_ASAP7_75t_L, 336.690, 83.700
   c13_03, spare_c13_03_g04, NOR2x1_ASAP7_75t_L, 335.826, 83.700
   c13_03, spare_c13_03_g05, NOR3x1_ASAP7_75t_L, 337.068, 84.240
   c13_03, spare_c13_03_g06, AOI21x1_ASAP7_75t_L, 335.556, 84.240
   c13_03, spare_c13_03_g07, OAI21x1_ASAP7_75t_L, 337.068, 84.510
   c13_03, spare_c13_03_g08, AO22x1_ASAP7_75t_L, 336.042, 84.240
   c13_03, spare_c13_03_g09, OA22x2_ASAP7_75t_L, 337.338, 83.700
   c13_03, spare_c13_03_g10, XOR2x1_ASAP7_75t_L, 337.068, 83.970
   c13_03, spare_c13_03_g11, XNOR2x1_ASAP7_75t_L, 337.716, 83.970
   c13_03, spare_c13_03_g12, MAJx2_ASAP7_75t_L, 336.582, 84.240
   c13_03, spare_c13_03_tie, TIELOx1_ASAP7_75t_L, 336.258, 84.510
   combine, spare_combine_g00, INVx2_ASAP7_75t_L, 198.180, 70.200
   combine, spare_combine_g01, INVx2_ASAP7_75t_L, 198.990, 69.930
   combine, spare_combine_g02, INVx2_ASAP7_75t_L, 198.126, 71.550
   combine, spare_combine_g03, INVx2_ASAP7_75t_L, 199.476, 69.930
   combine, spare_combine_g04, INVx2_ASAP7_75t_L, 198.072, 70.470
   combine, spare_combine_g05, INVx2_ASAP7_75t_L, 198.558, 70.740
   combine, spare_combine_g06, INVx2_ASAP7_75t_L, 198.342, 70.740
   combine, spare_combine_g07, INVx2_ASAP7_75t_L, 198.288, 70.470
   combine, spare_combine_g08, INVx2_ASAP7_75t_L, 198.342, 69.930
   combine, spare_combine_g09, INVx2_ASAP7_75t_L, 198.396, 70.200
   combine, spare_combine_g10, INVx2_ASAP7_75t_L, 198.828, 70.200
   combine, spare_combine_g100, AOI21x1_ASAP7_75t_L, 201.852, 71.280
   combine, spare_combine_g101, AOI21x1_ASAP7_75t_L, 201.528, 70.470
   combine, spare_combine_g102, AOI21x1_ASAP7_75t_L, 201.960, 70.470
   combine, spare_combine_g103, AOI21x1_ASAP7_75t_L, 201.420, 71.010
   combine, spare_combine_g104, OAI21x1_ASAP7_75t_L, 202.284, 71.550
   combine, spare_combine_g105, OAI21x1_ASAP7_75t_L, 202.716, 71.550
   combine, spare_combine_g106, OAI21x1_ASAP7_75t_L, 201.852, 72.090
   combine, spare_combine_g107, OAI21x1_ASAP7_75t_L, 201.852, 71.010
   combine, spare_combine_g108, OAI21x1_ASAP7_75t_L, 202.284, 71.820
   combine, spare_combine_g109, OAI21x1_ASAP7_75t_L, 201.042, 72.090
   combine, spare_combine_g11, INVx2_ASAP7_75t_L, 198.288, 69.660
   combine, spare_combine_g110, OAI21x1_ASAP7_75t_L, 202.284, 71.010
   combine, spare_combine_g111, OAI21x1_ASAP7_75t_L, 202.716, 71.010
   combine, spare_combine_g112, OAI21x1_ASAP7_75t_L, 203.148, 71.550
   combine, spare_combine_g113, OAI21x1_ASAP7_75t_L, 203.958, 71.820
   combine, spare_combine_g114, OAI21x1_ASAP7_75t_L, 203.148, 71.010
   combine, spare_combine_g115, OAI21x1_ASAP7_75t_L, 202.392, 70.470
   combine, spare_combine_g116, OAI21x1_ASAP7_75t_L, 202.716, 71.820
   combine, spare_combine_g117, OAI21x1_ASAP7_75t_L, 202.284, 72.090
   combine, spare_combine_g118, OAI21x1_ASAP7_75t_L, 202.284, 71.280
   combine, spare_combine_g119, OAI21x1_ASAP7_75t_L, 202.284, 70.740
   combine, spare_combine_g12, INVx2_ASAP7_75t_L, 197.910, 70.740
   combine, spare_combine_g120, OAI21x1_ASAP7_75t_L, 202.716, 70.740
   combine, spare_combine_g121, AO22x1_ASAP7_75t_L, 203.148, 71.820
   combine, spare_combine_g122, AO22x1_ASAP7_75t_L, 206.064, 71.550
   combine, spare_combine_g123, AO22x1_ASAP7_75t_L, 202.716, 72.090
   combine, spare_combine_g124, AO22x1_ASAP7_75t_L, 201.960, 70.200
   combine, spare_combine_g125, AO22x1_ASAP7_75t_L, 202.716, 71.280
   combine, spare_combine_g126, AO22x1_ASAP7_75t_L, 202.446, 70.200
   combine, spare_combine_g127, AO22x1_ASAP7_75t_L, 203.202, 72.090
   combine, spare_combine_g128, AO22x1_ASAP7_75t_L, 203.202, 71.280
   combine, spare_combine_g129, AO22x1_ASAP7_75t_L, 205.578, 71.550
   combine, spare_combine_g13, INVx2_ASAP7_75t_L, 198.774, 70.740
   combine, spare_combine_g130, AO22x1_ASAP7_75t_L, 203.634, 70.740
   combine, spare_combine_g131, AO22x1_ASAP7_75t_L, 204.228, 71.280
   combine, spare_combine_g132, AO22x1_ASAP7_75t_L, 203.148, 70.740
   combine, spare_combine_g133, AO22x1_ASAP7_75t_L, 202.824, 70.470
   combine, spare_combine_g134, AO22x1_ASAP7_75t_L, 204.552, 71.010
   combine, spare_combine_g135, AO22x1_ASAP7_75t_L, 202.932, 70.200
   combine, spare_combine_g136, AO22x1_ASAP7_75t_L, 204.120, 70.740
   combine, spare_combine_g137, AO22x1_ASAP7_75t_L, 204.714, 71.550
   combine, spare_combine_g138, AO22x1_ASAP7_75t_L, 205.038, 71.010
   combine, spare_combine_g139, OA22x2_ASAP7_75t_L, 203.418, 70.200
   combine, spare_combine_g14, INVx2_ASAP7_75t_L, 198.612, 70.200
   combine, spare_combine_g140, OA22x2_ASAP7_75t_L, 202.230, 69.930
   combine, spare_combine_g141, OA22x2_ASAP7_75t_L, 204.444, 70.470
   combine, spare_combine_g142, OA22x2_ASAP7_75t_L, 206.550, 71.820
   combine, spare_combine_g143, OA22x2_ASAP7_75t_L, 205.470, 71.820
   combine, spare_combine_g144, OA22x2_ASAP7_75t_L, 204.390, 71.820
   combine, spare_combine_g145, OA22x2_ASAP7_75t_L, 204.714, 71.280
   combine, spare_combine_g146, OA22x2_ASAP7_75t_L, 205.254, 71.280
   combine, spare_combine_g147, OA22x2_ASAP7_75t_L, 204.714, 72.090
   combine, spare_combine_g148, OA22x2_ASAP7_75t_L, 205.200, 70.740
   combine, spare_combine_g149, OA22x2_ASAP7_75t_L, 205.632, 71.010
   combine, spare_combine_g15, INVx2_ASAP7_75t_L, 199.260, 70.200
   combine, spare_combine_g150, OA22x2_ASAP7_75t_L, 204.930, 71.820
   combine, spare_combine_g151, OA22x2_ASAP7_75t_L, 205.740, 70.740
   combine, spare_combine_g152, OA22x2_ASAP7_75t_L, 203.094, 69.660
   combine, spare_combine_g153, OA22x2_ASAP7_75t_L, 203.634, 69.660
   combine, spare_combine_g154, OA22x2_ASAP7_75t_L, 203.310, 70.470
   combine, spare_combine_g155, OA22x2_ASAP7_75t_L, 206.172, 71.010
   combine, spare_combine_g156, OA22x2_ASAP7_75t_L, 203.958, 70.200
   combine, spare_combine_g157, OA22x2_ASAP7_75t_L, 203.850, 69.930
   combine, spare_combine_g158, OA22x2_ASAP7_75t_L, 204.390, 69.930
   combine, spare_combine_g159, XOR2x1_ASAP7_75t_L, 205.146, 70.200
   combine, spare_combine_g16, INVx2_ASAP7_75t_L, 199.476, 70.200
   combine, spare_combine_g160, XOR2x1_ASAP7_75t_L, 205.794, 71.280
   combine, spare_combine_g161, XOR2x1_ASAP7_75t_L, 204.930, 69.930
   combine, spare_combine_g162, XOR2x1_ASAP7_75t_L, 206.280, 70.740
   combine, spare_combine_g163, XOR2x1_ASAP7_75t_L, 205.578, 70.470
   combine, spare_combine_g164, XNOR2x1_ASAP7_75t_L, 204.768, 69.660
   combine, spare_combine_g165, XNOR2x1_ASAP7_75t_L, 206.928, 70.740
   combine, spare_combine_g166, XNOR2x1_ASAP7_75t_L, 205.794, 70.200
   combine, spare_combine_g17, INVx2_ASAP7_75t_L, 199.692, 70.200
   combine, spare_combine_g18, INVx2_ASAP7_75t_L, 197.964, 71.280
   combine, spare_combine_g19, INVx2_ASAP7_75t_L, 197.370, 71.010
   combine, spare_combine_g20, INVx2_ASAP7_75t_L, 199.260, 70.470
   combine, spare_combine_g21, INVx2_ASAP7_75t_L, 199.476, 70.470
   combine, spare_combine_g22, INVx2_ASAP7_75t_L, 199.692, 70.470
   combine, spare_combine_g23, INVx2_ASAP7_75t_L, 198.072, 69.660
   combine, spare_combine_g24, INVx2_ASAP7_75t_L, 198.990, 70.740
   combine, spare_combine_g25, INVx2_ASAP7_75t_L, 199.206, 70.740
   combine, spare_combine_g26, INVx2_ASAP7_75t_L, 199.908, 70.200
   combine, spare_combine_g27, BUFx2_ASAP7_75t_L, 199.908, 70.470
   combine, spare_combine_g28, BUFx2_ASAP7_75t_L, 198.828, 69.390
   combine, spare_combine_g29, BUFx2_ASAP7_75t_L, 199.530, 69.660
   combine, spare_combine_g30, BUFx2_ASAP7_75t_L, 199.206, 69.930
   combine, spare_combine_g31, BUFx2_ASAP7_75t_L, 199.422, 70.740
   combine, spare_combine_g32, BUFx2_ASAP7_75t_L, 200.178, 70.470
   combine, spare_combine_g33, NAND2x1_ASAP7_75t_L, 199.314, 72.090
   combine, spare_combine_g34, NAND2x1_ASAP7_75t_L, 200.556, 69.930
   combine, spare_combine_g35, NAND2x1_ASAP7_75t_L, 197.748, 71.820
   combine, spare_combine_g36, NAND2x1_ASAP7_75t_L, 197.424, 71.550
   combine, spare_combine_g37, NAND2x1_ASAP7_75t_L, 197.424, 71.820
   combine, spare_combine_g38, NAND2x1_ASAP7_75t_L, 199.962, 72.090
   combine, spare_combine_g39, NAND2x1_ASAP7_75t_L, 199.800, 69.660
   combine, spare_combine_g40, NAND2x1_ASAP7_75t_L, 200.016, 69.930
   combine, spare_combine_g41, NAND2x1_ASAP7_75t_L, 198.072, 72.360
   combine, spare_combine_g42, NAND2x1_ASAP7_75t_L, 199.422, 69.390
   combine, spare_combine_g43, NAND2x1_ASAP7_75t_L, 198.126, 71.010
   combine, spare_combine_g44, NAND2x1_ASAP7_75t_L, 198.936, 71.550
   combine, spare_combine_g45, NAND2x1_ASAP7_75t_L, 200.124, 69.660
   combine, spare_combine_g46, NAND2x1_ASAP7_75t_L, 198.180, 71.280
   combine, spare_combine_g47, NAND2x1_ASAP7_75t_L, 197.586, 71.010
   combine, spare_combine_g48, NAND2x1_ASAP7_75t_L, 199.530, 72.360
   combine, spare_combine_g49, NAND2x1_ASAP7_75t_L, 200.718, 72.090
   combine, spare_combine_g50, NAND2x1_ASAP7_75t_L, 198.990, 71.010
   combine, spare_combine_g51, NAND2x1_ASAP7_75t_L, 198.072, 71.820
   combine, spare_combine_g52, NAND2x1_ASAP7_75t_L, 199.314, 71.010
   combine, spare_combine_g53, NAND2x1_ASAP7_75t_L, 200.988, 69.660
   combine, spare_combine_g54, NAND2x1_ASAP7_75t_L, 200.664, 70.200
   combine, spare_combine_g55, NAND2x1_ASAP7_75t_L, 197.640, 71.280
   combine, spare_combine_g56, NAND2x1_ASAP7_75t_L, 200.772, 69.390
   combine, spare_combine_g57, NAND2x1_ASAP7_75t_L, 202.500, 69.660
   combine, spare_combine_g58, NAND2x1_ASAP7_75t_L, 200.448, 70.470
   combine, spare_combine_g59, NAND2x1_ASAP7_75t_L, 201.204, 68.850
   combine, spare_combine_g60, NAND3x1_ASAP7_75t_L, 206.226, 70.470
   combine, spare_combine_g61, NAND3x1_ASAP7_75t_L, 204.552, 70.200
   combine, spare_combine_g62, NAND3x1_ASAP7_75t_L, 206.442, 71.280
   combine, spare_combine_g63, NOR2x1_ASAP7_75t_L, 201.150, 69.390
   combine, spare_combine_g64, NOR2x1_ASAP7_75t_L, 200.934, 69.930
   combine, spare_combine_g65, NOR2x1_ASAP7_75t_L, 201.258, 69.930
   combine, spare_combine_g66, NOR2x1_ASAP7_75t_L, 199.044, 71.280
   combine, spare_combine_g67, NOR2x1_ASAP7_75t_L, 199.368, 71.280
   combine, spare_combine_g68, NOR2x1_ASAP7_75t_L, 199.692, 70.740
   combine, spare_combine_g69, NOR2x1_ASAP7_75t_L, 200.016, 70.740
   combine, spare_combine_g70, NOR2x1_ASAP7_75t_L, 201.582, 69.930
   combine, spare_combine_g71, NOR2x1_ASAP7_75t_L, 199.692, 71.280
   combine, spare_combine_g72, NOR2x1_ASAP7_75t_L, 200.016, 71.280
   combine, spare_combine_g73, NOR2x1_ASAP7_75t_L, 200.340, 70.740
   combine, spare_combine_g74, NOR2x1_ASAP7_75t_L, 200.664, 70.740
   combine, spare_combine_g75, NOR2x1_ASAP7_75t_L, 200.988, 70.200
   combine, spare_combine_g76, NOR2x1_ASAP7_75t_L, 200.772, 70.470
   combine, spare_combine_g77, NOR2x1_ASAP7_75t_L, 199.638, 71.010
   combine, spare_combine_g78, NOR2x1_ASAP7_75t_L, 200.340, 71.280
   combine, spare_combine_g79, NOR2x1_ASAP7_75t_L, 200.988, 70.740
   combine, spare_combine_g80, NOR2x1_ASAP7_75t_L, 200.988, 71.820
   combine, spare_combine_g81, NOR2x1_ASAP7_75t_L, 200.664, 71.280
   combine, spare_combine_g82, NOR2x1_ASAP7_75t_L, 200.988, 71.280
   combine, spare_combine_g83, NOR3x1_ASAP7_75t_L, 204.606, 70.740
   combine, spare_combine_g84, NOR3x1_ASAP7_75t_L, 207.036, 71.280
   combine, spare_combine_g85, NOR3x1_ASAP7_75t_L, 204.984, 70.470
   combine, spare_combine_g86, AOI21x1_ASAP7_75t_L, 201.096, 70.470
   combine, spare_combine_g87, AOI21x1_ASAP7_75t_L, 201.420, 71.820
   combine, spare_combine_g88, AOI21x1_ASAP7_75t_L, 201.528, 70.200
   combine, spare_combine_g89, AOI21x1_ASAP7_75t_L, 201.420, 70.740
   combine, spare_combine_g90, AOI21x1_ASAP7_75t_L, 201.852, 71.820
   combine, spare_combine_g91, AOI21x1_ASAP7_75t_L, 200.124, 72.630
   combine, spare_combine_g92, AOI21x1_ASAP7_75t_L, 201.852, 70.740
   combine, spare_combine_g93, AOI21x1_ASAP7_75t_L, 200.988, 71.550
   combine, spare_combine_g94, AOI21x1_ASAP7_75t_L, 200.124, 71.010
   combine, spare_combine_g95, AOI21x1_ASAP7_75t_L, 200.556, 71.010
   combine, spare_combine_g96, AOI21x1_ASAP7_75t_L, 200.988, 71.010
   combine, spare_combine_g97, AOI21x1_ASAP7_75t_L, 201.420, 71.550
   combine, spare_combine_g98, AOI21x1_ASAP7_75t_L, 201.852, 71.550
   combine, spare_combine_g99, AOI21x1_ASAP7_75t_L, 201.420, 71.280
   combine, spare_combine_tie, TIELOx1_ASAP7_75t_L, 197.964, 71.550
   scheduler, spare_scheduler_g00, INVx2_ASAP7_75t_L, 239.490, 78.840
   scheduler, spare_scheduler_g01, INVx2_ASAP7_75t_L, 238.680, 78.300
   scheduler, spare_scheduler_g02, INVx2_ASAP7_75t_L, 239.328, 79.110
   scheduler, spare_scheduler_g03, INVx2_ASAP7_75t_L, 239.706, 78.840
   scheduler, spare_scheduler_g04, INVx2_ASAP7_75t_L, 239.328, 78.570
   scheduler, spare_scheduler_g05, INVx2_ASAP7_75t_L, 239.922, 78.840
   scheduler, spare_scheduler_g06, INVx2_ASAP7_75t_L, 240.408, 79.650
   scheduler, spare_scheduler_g07, INVx2_ASAP7_75t_L, 241.164, 79.650
   scheduler, spare_scheduler_g08, INVx2_ASAP7_75t_L, 239.544, 79.110
   scheduler, spare_scheduler_g09, INVx2_ASAP7_75t_L, 238.896, 78.300
   scheduler, spare_scheduler_g10, INVx2_ASAP7_75t_L, 239.544, 78.570
   scheduler, spare_scheduler_g100, NOR2x1_ASAP7_75t_L, 242.622, 78.840
   scheduler, spare_scheduler_g101, NOR2x1_ASAP7_75t_L, 241.812, 78.570
   scheduler, spare_scheduler_g102, NOR2x1_ASAP7_75t_L, 241.218, 77.490
   scheduler, spare_scheduler_g103, NOR2x1_ASAP7_75t_L, 242.946, 78.840
   scheduler, spare_scheduler_g104, NOR2x1_ASAP7_75t_L, 243.270, 78.840
   scheduler, spare_scheduler_g105, NOR2x1_ASAP7_75t_L, 242.136, 78.570
   scheduler, spare_scheduler_g106, NOR2x1_ASAP7_75t_L, 243.810, 79.110
   scheduler, spare_scheduler_g107, NOR2x1_ASAP7_75t_L, 242.460, 78.570
   scheduler, spare_scheduler_g108, NOR2x1_ASAP7_75t_L, 242.784, 78.570
   scheduler, spare_scheduler_g109, NOR2x1_ASAP7_75t_L, 242.028, 78.030
   scheduler, spare_scheduler_g11, INVx2_ASAP7_75t_L, 241.542, 79.650
   scheduler, spare_scheduler_g110, NOR2x1_ASAP7_75t_L, 243.108, 78.570
   scheduler, spare_scheduler_g111, NOR2x1_ASAP7_75t_L, 243.432, 78.570
   scheduler, spare_scheduler_g112, NOR2x1_ASAP7_75t_L, 242.352, 78.030
   scheduler, spare_scheduler_g113, NOR2x1_ASAP7_75t_L, 243.594, 78.840
   scheduler, spare_scheduler_g114, NOR2x1_ASAP7_75t_L, 243.432, 78.300
   scheduler, spare_scheduler_g115, NOR2x1_ASAP7_75t_L, 243.756, 78.300
   scheduler, spare_scheduler_g116, NOR2x1_ASAP7_75t_L, 241.542, 77.490
   scheduler, spare_scheduler_g117, NOR2x1_ASAP7_75t_L, 243.756, 78.570
   scheduler, spare_scheduler_g118, NOR2x1_ASAP7_75t_L, 242.676, 78.030
   scheduler, spare_scheduler_g119, NOR2x1_ASAP7_75t_L, 241.866, 77.490
   scheduler, spare_scheduler_g12, INVx2_ASAP7_75t_L, 241.758, 79.650
   scheduler, spare_scheduler_g120, NOR2x1_ASAP7_75t_L, 243.000, 78.030
   scheduler, spare_scheduler_g121, NOR2x1_ASAP7_75t_L, 244.080, 78.300
   scheduler, spare_scheduler_g122, NOR2x1_ASAP7_75t_L, 243.324, 78.030
   scheduler, spare_scheduler_g123, NOR3x1_ASAP7_75t_L, 244.350, 78.840
   scheduler, spare_scheduler_g124, NOR3x1_ASAP7_75t_L, 245.592, 78.030
   scheduler, spare_scheduler_g125, NOR3x1_ASAP7_75t_L, 245.700, 79.380
   scheduler, spare_scheduler_g126, NOR3x1_ASAP7_75t_L, 244.728, 78.570
   scheduler, spare_scheduler_g127, NOR3x1_ASAP7_75t_L, 245.322, 78.570
   scheduler, spare_scheduler_g128, NOR3x1_ASAP7_75t_L, 245.916, 78.570
   scheduler, spare_scheduler_g129, NOR3x1_ASAP7_75t_L, 247.104, 78.570
   scheduler, spare_scheduler_g13, INVx2_ASAP7_75t_L, 239.976, 79.380
   scheduler, spare_scheduler_g130, NOR3x1_ASAP7_75t_L, 245.322, 78.300
   scheduler, spare_scheduler_g131, NOR3x1_ASAP7_75t_L, 245.916, 78.300
   scheduler, spare_scheduler_g132, NOR3x1_ASAP7_75t_L, 246.510, 78.570
   scheduler, spare_scheduler_g133, NOR3x1_ASAP7_75t_L, 246.186, 78.030
   scheduler, spare_scheduler_g134, NOR3x1_ASAP7_75t_L, 245.538, 79.920
   scheduler, spare_scheduler_g135, NOR3x1_ASAP7_75t_L, 245.106, 79.380
   scheduler, spare_scheduler_g136, NOR3x1_ASAP7_75t_L, 246.780, 77.760
   scheduler, spare_scheduler_g137, NOR3x1_ASAP7_75t_L, 245.538, 78.840
   scheduler, spare_scheduler_g138, AOI21x1_ASAP7_75t_L, 241.812, 77.760
   scheduler, spare_scheduler_g139, AOI21x1_ASAP7_75t_L, 240.354, 76.950
   scheduler, spare_scheduler_g14, INVx2_ASAP7_75t_L, 239.112, 78.300
   scheduler, spare_scheduler_g140, AOI21x1_ASAP7_75t_L, 242.244, 77.760
   scheduler, spare_scheduler_g141, AOI21x1_ASAP7_75t_L, 243.648, 78.030
   scheduler, spare_scheduler_g142, AOI21x1_ASAP7_75t_L, 242.676, 77.760
   scheduler, spare_scheduler_g143, AOI21x1_ASAP7_75t_L, 241.380, 76.140
   scheduler, spare_scheduler_g144, AOI21x1_ASAP7_75t_L, 240.786, 76.950
   scheduler, spare_scheduler_g145, AOI21x1_ASAP7_75t_L, 244.404, 78.300
   scheduler, spare_scheduler_g146, AOI21x1_ASAP7_75t_L, 241.002, 76.410
   scheduler, spare_scheduler_g147, AOI21x1_ASAP7_75t_L, 242.190, 77.490
   scheduler, spare_scheduler_g148, AOI21x1_ASAP7_75t_L, 242.568, 76.140
   scheduler, spare_scheduler_g149, AOI21x1_ASAP7_75t_L, 241.650, 76.680
   scheduler, spare_scheduler_g15, INVx2_ASAP7_75t_L, 240.138, 78.840
   scheduler, spare_scheduler_g150, AOI21x1_ASAP7_75t_L, 242.352, 76.680
   scheduler, spare_scheduler_g151, AOI21x1_ASAP7_75t_L, 242.568, 76.950
   scheduler, spare_scheduler_g152, AOI21x1_ASAP7_75t_L, 240.948, 77.220
   scheduler, spare_scheduler_g153, AOI21x1_ASAP7_75t_L, 243.108, 77.760
   scheduler, spare_scheduler_g154, AOI21x1_ASAP7_75t_L, 242.622, 77.490
   scheduler, spare_scheduler_g155, AOI21x1_ASAP7_75t_L, 243.378, 76.680
   scheduler, spare_scheduler_g156, AOI21x1_ASAP7_75t_L, 243.432, 76.140
   scheduler, spare_scheduler_g157, AOI21x1_ASAP7_75t_L, 244.080, 78.030
   scheduler, spare_scheduler_g158, AOI21x1_ASAP7_75t_L, 241.380, 77.220
   scheduler, spare_scheduler_g159, AOI21x1_ASAP7_75t_L, 243.054, 77.490
   scheduler, spare_scheduler_g16, INVx2_ASAP7_75t_L, 240.192, 79.380
   scheduler, spare_scheduler_g160, AOI21x1_ASAP7_75t_L, 242.136, 76.140
   scheduler, spare_scheduler_g161, AOI21x1_ASAP7_75t_L, 243.486, 77.490
   scheduler, spare_scheduler_g162, AOI21x1_ASAP7_75t_L, 243.702, 75.600
   scheduler, spare_scheduler_g163, AOI21x1_ASAP7_75t_L, 240.516, 77.220
   scheduler, spare_scheduler_g164, OAI21x1_ASAP7_75t_L, 241.650, 76.950
   scheduler, spare_scheduler_g165, OAI21x1_ASAP7_75t_L, 242.784, 76.680
   scheduler, spare_scheduler_g166, OAI21x1_ASAP7_75t_L, 243.000, 76.950
   scheduler, spare_scheduler_g167, OAI21x1_ASAP7_75t_L, 243.432, 76.950
   scheduler, spare_scheduler_g168, OAI21x1_ASAP7_75t_L, 243.864, 76.950
   scheduler, spare_scheduler_g169, OAI21x1_ASAP7_75t_L, 241.812, 77.220
   scheduler, spare_scheduler_g17, INVx2_ASAP7_75t_L, 239.760, 78.570
   scheduler, spare_scheduler_g170, OAI21x1_ASAP7_75t_L, 242.892, 77.220
   scheduler, spare_scheduler_g171, OAI21x1_ASAP7_75t_L, 243.000, 76.140
   scheduler, spare_scheduler_g172, OAI21x1_ASAP7_75t_L, 243.648, 77.220
   scheduler, spare_scheduler_g173, OAI21x1_ASAP7_75t_L, 244.080, 77.220
   scheduler, spare_scheduler_g174, OAI21x1_ASAP7_75t_L, 244.728, 76.950
   scheduler, spare_scheduler_g175, OAI21x1_ASAP7_75t_L, 244.296, 76.950
   scheduler, spare_scheduler_g176, OAI21x1_ASAP7_75t_L, 243.918, 77.490
   scheduler, spare_scheduler_g177, OAI21x1_ASAP7_75t_L, 244.350, 77.490
   scheduler, spare_scheduler_g178, OAI21x1_ASAP7_75t_L, 244.512, 77.220
   scheduler, spare_scheduler_g179, OAI21x1_ASAP7_75t_L, 243.540, 77.760
   scheduler, spare_scheduler_g18, INVx2_ASAP7_75t_L, 239.976, 78.570
   scheduler, spare_scheduler_g180, OAI21x1_ASAP7_75t_L, 244.782, 77.490
   scheduler, spare_scheduler_g181, OAI21x1_ASAP7_75t_L, 243.972, 77.760
   scheduler, spare_scheduler_g182, OAI21x1_ASAP7_75t_L, 244.458, 76.680
   scheduler, spare_scheduler_g183, OAI21x1_ASAP7_75t_L, 244.404, 77.760
   scheduler, spare_scheduler_g184, AO22x1_ASAP7_75t_L, 243.810, 76.410
   scheduler, spare_scheduler_g185, AO22x1_ASAP7_75t_L, 244.026, 75.870
   scheduler, spare_scheduler_g186, AO22x1_ASAP7_75t_L, 244.512, 75.870
   scheduler, spare_scheduler_g187, AO22x1_ASAP7_75t_L, 244.134, 76.140
   scheduler, spare_scheduler_g188, AO22x1_ASAP7_75t_L, 245.376, 76.410
   scheduler, spare_scheduler_g189, AO22x1_ASAP7_75t_L, 245.214, 77.490
   scheduler, spare_scheduler_g19, INVx2_ASAP7_75t_L, 240.408, 79.380
   scheduler, spare_scheduler_g190, AO22x1_ASAP7_75t_L, 244.836, 77.760
   scheduler, spare_scheduler_g191, AO22x1_ASAP7_75t_L, 245.322, 77.760
   scheduler, spare_scheduler_g192, AO22x1_ASAP7_75t_L, 245.700, 77.490
   scheduler, spare_scheduler_g193, AO22x1_ASAP7_75t_L, 244.836, 78.300
   scheduler, spare_scheduler_g194, AO22x1_ASAP7_75t_L, 245.160, 76.950
   scheduler, spare_scheduler_g195, AO22x1_ASAP7_75t_L, 245.646, 76.950
   scheduler, spare_scheduler_g196, AO22x1_ASAP7_75t_L, 244.944, 77.220
   scheduler, spare_scheduler_g197, AO22x1_ASAP7_75t_L, 245.808, 77.760
   scheduler, spare_scheduler_g198, AO22x1_ASAP7_75t_L, 244.512, 78.030
   scheduler, spare_scheduler_g199, AO22x1_ASAP7_75t_L, 245.376, 76.680
   scheduler, spare_scheduler_g20, INVx2_ASAP7_75t_L, 239.328, 78.300
   scheduler, spare_scheduler_g200, AO22x1_ASAP7_75t_L, 246.186, 77.490
   scheduler, spare_scheduler_g201, AO22x1_ASAP7_75t_L, 246.294, 77.760
   scheduler, spare_scheduler_g202, AO22x1_ASAP7_75t_L, 245.430, 77.220
   scheduler, spare_scheduler_g203, AO22x1_ASAP7_75t_L, 246.348, 76.950
   scheduler, spare_scheduler_g21, INVx2_ASAP7_75t_L, 240.192, 78.570
   scheduler, spare_scheduler_g22, INVx2_ASAP7_75t_L, 240.408, 78.570
   scheduler, spare_scheduler_g23, INVx2_ASAP7_75t_L, 239.544, 78.300
   scheduler, spare_scheduler_g24, INVx2_ASAP7_75t_L, 241.596, 79.110
   scheduler, spare_scheduler_g25, INVx2_ASAP7_75t_L, 241.812, 79.110
   scheduler, spare_scheduler_g26, INVx2_ASAP7_75t_L, 239.760, 79.110
   scheduler, spare_scheduler_g27, INVx2_ASAP7_75t_L, 239.976, 79.110
   scheduler, spare_scheduler_g28, INVx2_ASAP7_75t_L, 239.760, 78.300
   scheduler, spare_scheduler_g29, INVx2_ASAP7_75t_L, 240.624, 79.380
   scheduler, spare_scheduler_g30, INVx2_ASAP7_75t_L, 239.976, 78.300
   scheduler, spare_scheduler_g31, INVx2_ASAP7_75t_L, 240.408, 79.110
   scheduler, spare_scheduler_g32, INVx2_ASAP7_75t_L, 240.192, 79.110
   scheduler, spare_scheduler_g33, INVx2_ASAP7_75t_L, 240.354, 78.840
   scheduler, spare_scheduler_g34, INVx2_ASAP7_75t_L, 238.302, 77.490
   scheduler, spare_scheduler_g35, INVx2_ASAP7_75t_L, 239.652, 78.030
   scheduler, spare_scheduler_g36, INVx2_ASAP7_75t_L, 240.624, 78.570
   scheduler, spare_scheduler_g37, INVx2_ASAP7_75t_L, 240.570, 78.840
   scheduler, spare_scheduler_g38, INVx2_ASAP7_75t_L, 240.786, 78.840
   scheduler, spare_scheduler_g39, BUFx2_ASAP7_75t_L, 238.518, 77.490
   scheduler, spare_scheduler_g40, BUFx2_ASAP7_75t_L, 239.868, 78.030
   scheduler, spare_scheduler_g41, BUFx2_ASAP7_75t_L, 239.868, 77.490
   scheduler, spare_scheduler_g42, BUFx2_ASAP7_75t_L, 239.922, 77.760
   scheduler, spare_scheduler_g43, BUFx2_ASAP7_75t_L, 240.138, 77.490
   scheduler, spare_scheduler_g44, BUFx2_ASAP7_75t_L, 240.138, 78.030
   scheduler, spare_scheduler_g45, NAND2x1_ASAP7_75t_L, 240.408, 78.030
   scheduler, spare_scheduler_g46, NAND2x1_ASAP7_75t_L, 240.732, 78.030
   scheduler, spare_scheduler_g47, NAND2x1_ASAP7_75t_L, 240.192, 78.300
   scheduler, spare_scheduler_g48, NAND2x1_ASAP7_75t_L, 240.840, 79.380
   scheduler, spare_scheduler_g49, NAND2x1_ASAP7_75t_L, 241.164, 79.380
   scheduler, spare_scheduler_g50, NAND2x1_ASAP7_75t_L, 241.488, 79.380
   scheduler, spare_scheduler_g51, NAND2x1_ASAP7_75t_L, 241.056, 78.030
   scheduler, spare_scheduler_g52, NAND2x1_ASAP7_75t_L, 241.380, 78.030
   scheduler, spare_scheduler_g53, NAND2x1_ASAP7_75t_L, 241.704, 78.030
   scheduler, spare_scheduler_g54, NAND2x1_ASAP7_75t_L, 240.570, 77.490
   scheduler, spare_scheduler_g55, NAND2x1_ASAP7_75t_L, 240.192, 77.760
   scheduler, spare_scheduler_g56, NAND2x1_ASAP7_75t_L, 240.516, 77.760
   scheduler, spare_scheduler_g57, NAND2x1_ASAP7_75t_L, 240.840, 77.760
   scheduler, spare_scheduler_g58, NAND2x1_ASAP7_75t_L, 241.164, 77.760
   scheduler, spare_scheduler_g59, NAND2x1_ASAP7_75t_L, 241.488, 77.760
   scheduler, spare_scheduler_g60, NAND2x1_ASAP7_75t_L, 240.516, 78.300
   scheduler, spare_scheduler_g61, NAND2x1_ASAP7_75t_L, 240.840, 78.300
   scheduler, spare_scheduler_g62, NAND2x1_ASAP7_75t_L, 241.164, 78.300
   scheduler, spare_scheduler_g63, NAND2x1_ASAP7_75t_L, 241.488, 78.300
   scheduler, spare_scheduler_g64, NAND2x1_ASAP7_75t_L, 241.812, 78.300
   scheduler, spare_scheduler_g65, NAND3x1_ASAP7_75t_L, 244.998, 78.030
   scheduler, spare_scheduler_g66, NAND3x1_ASAP7_75t_L, 244.134, 78.570
   scheduler, spare_scheduler_g67, NAND3x1_ASAP7_75t_L, 245.268, 79.110
   scheduler, spare_scheduler_g68, NAND3x1_ASAP7_75t_L, 244.944, 78.840
   scheduler, spare_scheduler_g69, NAND3x1_ASAP7_75t_L, 245.862, 79.110
   scheduler, spare_scheduler_g70, NOR2x1_ASAP7_75t_L, 242.136, 78.300
   scheduler, spare_scheduler_g71, NOR2x1_ASAP7_75t_L, 242.460, 78.300
   scheduler, spare_scheduler_g72, NOR2x1_ASAP7_75t_L, 242.784, 78.300
   scheduler, spare_scheduler_g73, NOR2x1_ASAP7_75t_L, 241.812, 79.380
   scheduler, spare_scheduler_g74, NOR2x1_ASAP7_75t_L, 240.624, 79.110
   scheduler, spare_scheduler_g75, NOR2x1_ASAP7_75t_L, 240.948, 79.110
   scheduler, spare_scheduler_g76, NOR2x1_ASAP7_75t_L, 241.272, 79.110
   scheduler, spare_scheduler_g77, NOR2x1_ASAP7_75t_L, 242.028, 79.110
   scheduler, spare_scheduler_g78, NOR2x1_ASAP7_75t_L, 242.352, 79.110
   scheduler, spare_scheduler_g79, NOR2x1_ASAP7_75t_L, 242.136, 79.380
   scheduler, spare_scheduler_g80, NOR2x1_ASAP7_75t_L, 241.974, 79.650
   scheduler, spare_scheduler_g81, NOR2x1_ASAP7_75t_L, 242.784, 79.380
   scheduler, spare_scheduler_g82, NOR2x1_ASAP7_75t_L, 242.460, 79.380
   scheduler, spare_scheduler_g83, NOR2x1_ASAP7_75t_L, 242.838, 79.110
   scheduler, spare_scheduler_g84, NOR2x1_ASAP7_75t_L, 244.458, 79.380
   scheduler, spare_scheduler_g85, NOR2x1_ASAP7_75t_L, 243.162, 79.110
   scheduler, spare_scheduler_g86, NOR2x1_ASAP7_75t_L, 241.002, 78.840
   scheduler, spare_scheduler_g87, NOR2x1_ASAP7_75t_L, 240.840, 78.570
   scheduler, spare_scheduler_g88, NOR2x1_ASAP7_75t_L, 243.000, 79.650
   scheduler, spare_scheduler_g89, NOR2x1_ASAP7_75t_L, 241.326, 78.840
   scheduler, spare_scheduler_g90, NOR2x1_ASAP7_75t_L, 241.650, 78.840
   scheduler, spare_scheduler_g91, NOR2x1_ASAP7_75t_L, 241.164, 78.570
   scheduler, spare_scheduler_g92, NOR2x1_ASAP7_75t_L, 243.108, 78.300
   scheduler, spare_scheduler_g93, NOR2x1_ASAP7_75t_L, 243.324, 79.650
   scheduler, spare_scheduler_g94, NOR2x1_ASAP7_75t_L, 240.894, 77.490
   scheduler, spare_scheduler_g95, NOR2x1_ASAP7_75t_L, 241.488, 78.570
   scheduler, spare_scheduler_g96, NOR2x1_ASAP7_75t_L, 243.486, 79.110
   scheduler, spare_scheduler_g97, NOR2x1_ASAP7_75t_L, 241.974, 78.840
   scheduler, spare_scheduler_g98, NOR2x1_ASAP7_75t_L, 242.298, 78.840
   scheduler, spare_scheduler_g99, NOR2x1_ASAP7_75t_L, 243.216, 79.380
   scheduler, spare_scheduler_tie, TIELOx1_ASAP7_75t_L, 237.600, 78.840
