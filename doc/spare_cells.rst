.. Written by scripts/spare_list.py from 14_final.def; do not edit.

.. csv-table:: Spare cells
   :header: Cluster, Instance, Master, x (um), y (um)

   c00_00, spare_c00_00_f0, SDFHx1_ASAP7_75t_L, 12.798, 11.880
   c00_00, spare_c00_00_f1, SDFHx2_ASAP7_75t_L, 12.744, 12.420
   c00_00, spare_c00_00_g00, INVx2_ASAP7_75t_L, 11.286, 12.690
   c00_00, spare_c00_00_g01, BUFx2_ASAP7_75t_L, 11.772, 12.690
   c00_00, spare_c00_00_g02, NAND2x1_ASAP7_75t_L, 11.124, 12.420
   c00_00, spare_c00_00_g03, NAND3x1_ASAP7_75t_L, 12.744, 12.690
   c00_00, spare_c00_00_g04, NOR2x1_ASAP7_75t_L, 10.962, 12.690
   c00_00, spare_c00_00_g05, NOR3x1_ASAP7_75t_L, 12.204, 11.880
   c00_00, spare_c00_00_g06, AOI21x1_ASAP7_75t_L, 10.908, 12.150
   c00_00, spare_c00_00_g07, OAI21x1_ASAP7_75t_L, 12.312, 12.420
   c00_00, spare_c00_00_g08, AO22x1_ASAP7_75t_L, 11.718, 11.880
   c00_00, spare_c00_00_g09, OA22x2_ASAP7_75t_L, 11.610, 12.420
   c00_00, spare_c00_00_g10, XOR2x1_ASAP7_75t_L, 12.096, 12.690
   c00_00, spare_c00_00_g11, XNOR2x1_ASAP7_75t_L, 12.204, 12.150
   c00_00, spare_c00_00_g12, MAJx2_ASAP7_75t_L, 11.556, 12.150
   c00_00, spare_c00_00_tie, TIELOx1_ASAP7_75t_L, 11.610, 12.690
   c00_01, spare_c00_01_f0, SDFHx1_ASAP7_75t_L, 12.798, 36.990
   c00_01, spare_c00_01_f1, SDFHx1_ASAP7_75t_L, 12.744, 37.260
   c00_01, spare_c00_01_g00, INVx2_ASAP7_75t_L, 11.124, 36.990
   c00_01, spare_c00_01_g01, BUFx2_ASAP7_75t_L, 10.962, 37.530
   c00_01, spare_c00_01_g02, NAND2x1_ASAP7_75t_L, 11.340, 36.990
   c00_01, spare_c00_01_g03, NAND3x1_ASAP7_75t_L, 12.204, 37.530
   c00_01, spare_c00_01_g04, NOR2x1_ASAP7_75t_L, 11.232, 37.530
   c00_01, spare_c00_01_g05, NOR3x1_ASAP7_75t_L, 11.826, 36.720
   c00_01, spare_c00_01_g06, AOI21x1_ASAP7_75t_L, 11.664, 36.990
   c00_01, spare_c00_01_g07, OAI21x1_ASAP7_75t_L, 11.124, 37.260
   c00_01, spare_c00_01_g08, AO22x1_ASAP7_75t_L, 11.718, 37.530
   c00_01, spare_c00_01_g09, OA22x2_ASAP7_75t_L, 12.096, 36.990
   c00_01, spare_c00_01_g10, XOR2x1_ASAP7_75t_L, 12.798, 37.530
   c00_01, spare_c00_01_g11, XNOR2x1_ASAP7_75t_L, 11.988, 37.260
   c00_01, spare_c00_01_g12, MAJx2_ASAP7_75t_L, 11.070, 36.720
   c00_01, spare_c00_01_tie, TIELOx1_ASAP7_75t_L, 11.556, 37.530
   c00_02, spare_c00_02_f0, SDFHx1_ASAP7_75t_L, 12.798, 62.100
   c00_02, spare_c00_02_f1, SDFHx1_ASAP7_75t_L, 13.230, 62.370
   c00_02, spare_c00_02_g00, INVx2_ASAP7_75t_L, 11.448, 62.100
   c00_02, spare_c00_02_g01, BUFx2_ASAP7_75t_L, 10.962, 62.370
   c00_02, spare_c00_02_g02, NAND2x1_ASAP7_75t_L, 11.232, 62.370
   c00_02, spare_c00_02_g03, NAND3x1_ASAP7_75t_L, 12.204, 62.100
   c00_02, spare_c00_02_g04, NOR2x1_ASAP7_75t_L, 11.124, 62.100
   c00_02, spare_c00_02_g05, NOR3x1_ASAP7_75t_L, 12.744, 61.830
   c00_02, spare_c00_02_g06, AOI21x1_ASAP7_75t_L, 10.800, 61.830
   c00_02, spare_c00_02_g07, OAI21x1_ASAP7_75t_L, 11.772, 62.100
   c00_02, spare_c00_02_g08, AO22x1_ASAP7_75t_L, 11.502, 61.830
   c00_02, spare_c00_02_g09, OA22x2_ASAP7_75t_L, 11.556, 62.370
   c00_02, spare_c00_02_g10, XOR2x1_ASAP7_75t_L, 12.096, 61.830
   c00_02, spare_c00_02_g11, XNOR2x1_ASAP7_75t_L, 12.096, 62.370
   c00_02, spare_c00_02_g12, MAJx2_ASAP7_75t_L, 12.744, 62.370
   c00_02, spare_c00_02_tie, TIELOx1_ASAP7_75t_L, 10.908, 62.100
   c00_03, spare_c00_03_f0, SDFHx1_ASAP7_75t_L, 11.988, 85.860
   c00_03, spare_c00_03_f1, SDFHx1_ASAP7_75t_L, 12.258, 86.130
   c00_03, spare_c00_03_g00, INVx2_ASAP7_75t_L, 11.502, 86.940
   c00_03, spare_c00_03_g01, BUFx2_ASAP7_75t_L, 11.718, 85.860
   c00_03, spare_c00_03_g02, NAND2x1_ASAP7_75t_L, 11.556, 87.210
   c00_03, spare_c00_03_g03, NAND3x1_ASAP7_75t_L, 12.420, 86.400
   c00_03, spare_c00_03_g04, NOR2x1_ASAP7_75t_L, 11.772, 86.940
   c00_03, spare_c00_03_g05, NOR3x1_ASAP7_75t_L, 12.204, 86.940
   c00_03, spare_c00_03_g06, AOI21x1_ASAP7_75t_L, 10.908, 86.130
   c00_03, spare_c00_03_g07, OAI21x1_ASAP7_75t_L, 11.178, 86.670
   c00_03, spare_c00_03_g08, AO22x1_ASAP7_75t_L, 11.232, 85.860
   c00_03, spare_c00_03_g09, OA22x2_ASAP7_75t_L, 12.312, 86.670
   c00_03, spare_c00_03_g10, XOR2x1_ASAP7_75t_L, 12.150, 87.480
   c00_03, spare_c00_03_g11, XNOR2x1_ASAP7_75t_L, 12.474, 87.210
   c00_03, spare_c00_03_g12, MAJx2_ASAP7_75t_L, 11.610, 86.670
   c00_03, spare_c00_03_tie, TIELOx1_ASAP7_75t_L, 11.070, 86.940
   c00_04, spare_c00_04_f0, SDFHx1_ASAP7_75t_L, 12.582, 111.510
   c00_04, spare_c00_04_f1, SDFHx1_ASAP7_75t_L, 11.232, 111.510
   c00_04, spare_c00_04_g00, INVx2_ASAP7_75t_L, 11.556, 112.320
   c00_04, spare_c00_04_g01, BUFx2_ASAP7_75t_L, 11.232, 112.320
   c00_04, spare_c00_04_g02, NAND2x1_ASAP7_75t_L, 11.664, 112.050
   c00_04, spare_c00_04_g03, NAND3x1_ASAP7_75t_L, 12.528, 112.590
   c00_04, spare_c00_04_g04, NOR2x1_ASAP7_75t_L, 10.854, 111.780
   c00_04, spare_c00_04_g05, NOR3x1_ASAP7_75t_L, 10.908, 112.050
   c00_04, spare_c00_04_g06, AOI21x1_ASAP7_75t_L, 11.016, 112.590
   c00_04, spare_c00_04_g07, OAI21x1_ASAP7_75t_L, 10.476, 112.050
   c00_04, spare_c00_04_g08, AO22x1_ASAP7_75t_L, 11.772, 112.320
   c00_04, spare_c00_04_g09, OA22x2_ASAP7_75t_L, 12.366, 112.320
   c00_04, spare_c00_04_g10, XOR2x1_ASAP7_75t_L, 13.176, 112.050
   c00_04, spare_c00_04_g11, XNOR2x1_ASAP7_75t_L, 12.528, 112.050
   c00_04, spare_c00_04_g12, MAJx2_ASAP7_75t_L, 11.502, 112.590
   c00_04, spare_c00_04_tie, TIELOx1_ASAP7_75t_L, 11.988, 112.590
   c00_05, spare_c00_05_f0, SDFHx1_ASAP7_75t_L, 12.150, 136.890
   c00_05, spare_c00_05_f1, SDFHx1_ASAP7_75t_L, 12.474, 137.700
   c00_05, spare_c00_05_g00, INVx2_ASAP7_75t_L, 11.934, 136.890
   c00_05, spare_c00_05_g01, BUFx2_ASAP7_75t_L, 11.448, 137.430
   c00_05, spare_c00_05_g02, NAND2x1_ASAP7_75t_L, 11.448, 136.890
   c00_05, spare_c00_05_g03, NAND3x1_ASAP7_75t_L, 12.204, 137.430
   c00_05, spare_c00_05_g04, NOR2x1_ASAP7_75t_L, 11.124, 136.890
   c00_05, spare_c00_05_g05, NOR3x1_ASAP7_75t_L, 12.204, 137.160
   c00_05, spare_c00_05_g06, AOI21x1_ASAP7_75t_L, 11.016, 137.430
   c00_05, spare_c00_05_g07, OAI21x1_ASAP7_75t_L, 11.232, 137.160
   c00_05, spare_c00_05_g08, AO22x1_ASAP7_75t_L, 11.718, 137.430
   c00_05, spare_c00_05_g09, OA22x2_ASAP7_75t_L, 11.880, 137.700
   c00_05, spare_c00_05_g10, XOR2x1_ASAP7_75t_L, 12.798, 137.430
   c00_05, spare_c00_05_g11, XNOR2x1_ASAP7_75t_L, 12.798, 137.160
   c00_05, spare_c00_05_g12, MAJx2_ASAP7_75t_L, 11.718, 137.160
   c00_05, spare_c00_05_tie, TIELOx1_ASAP7_75t_L, 11.772, 136.890
   c00_06, spare_c00_06_f0, SDFHx1_ASAP7_75t_L, 12.636, 161.730
   c00_06, spare_c00_06_f1, SDFHx1_ASAP7_75t_L, 12.798, 162.000
   c00_06, spare_c00_06_g00, INVx2_ASAP7_75t_L, 11.556, 162.540
   c00_06, spare_c00_06_g01, BUFx2_ASAP7_75t_L, 11.556, 162.270
   c00_06, spare_c00_06_g02, NAND2x1_ASAP7_75t_L, 11.070, 162.270
   c00_06, spare_c00_06_g03, NAND3x1_ASAP7_75t_L, 12.690, 162.540
   c00_06, spare_c00_06_g04, NOR2x1_ASAP7_75t_L, 10.962, 162.000
   c00_06, spare_c00_06_g05, NOR3x1_ASAP7_75t_L, 11.988, 161.730
   c00_06, spare_c00_06_g06, AOI21x1_ASAP7_75t_L, 11.718, 162.000
   c00_06, spare_c00_06_g07, OAI21x1_ASAP7_75t_L, 11.286, 162.000
   c00_06, spare_c00_06_g08, AO22x1_ASAP7_75t_L, 11.826, 162.270
   c00_06, spare_c00_06_g09, OA22x2_ASAP7_75t_L, 12.042, 162.540
   c00_06, spare_c00_06_g10, XOR2x1_ASAP7_75t_L, 12.312, 162.270
   c00_06, spare_c00_06_g11, XNOR2x1_ASAP7_75t_L, 12.150, 162.000
   c00_06, spare_c00_06_g12, MAJx2_ASAP7_75t_L, 11.286, 161.730
   c00_06, spare_c00_06_tie, TIELOx1_ASAP7_75t_L, 11.394, 162.540
   c01_00, spare_c01_00_f0, SDFHx1_ASAP7_75t_L, 41.256, 12.690
   c01_00, spare_c01_00_f1, SDFHx1_ASAP7_75t_L, 42.066, 12.420
   c01_00, spare_c01_00_g00, INVx2_ASAP7_75t_L, 41.526, 12.150
   c01_00, spare_c01_00_g01, BUFx2_ASAP7_75t_L, 42.120, 12.960
   c01_00, spare_c01_00_g02, NAND2x1_ASAP7_75t_L, 41.904, 11.610
   c01_00, spare_c01_00_g03, NAND3x1_ASAP7_75t_L, 41.310, 11.610
   c01_00, spare_c01_00_g04, NOR2x1_ASAP7_75t_L, 42.012, 11.880
   c01_00, spare_c01_00_g05, NOR3x1_ASAP7_75t_L, 41.526, 12.960
   c01_00, spare_c01_00_g06, AOI21x1_ASAP7_75t_L, 41.094, 12.960
   c01_00, spare_c01_00_g07, OAI21x1_ASAP7_75t_L, 41.094, 12.150
   c01_00, spare_c01_00_g08, AO22x1_ASAP7_75t_L, 42.390, 12.960
   c01_00, spare_c01_00_g09, OA22x2_ASAP7_75t_L, 42.228, 11.610
   c01_00, spare_c01_00_g10, XOR2x1_ASAP7_75t_L, 41.202, 12.420
   c01_00, spare_c01_00_g11, XNOR2x1_ASAP7_75t_L, 42.012, 12.150
   c01_00, spare_c01_00_g12, MAJx2_ASAP7_75t_L, 41.202, 11.880
   c01_00, spare_c01_00_tie, TIELOx1_ASAP7_75t_L, 42.336, 11.880
   c01_01, spare_c01_01_f0, SDFHx1_ASAP7_75t_L, 41.796, 36.990
   c01_01, spare_c01_01_f1, SDFHx1_ASAP7_75t_L, 42.660, 36.720
   c01_01, spare_c01_01_g00, INVx2_ASAP7_75t_L, 41.526, 37.530
   c01_01, spare_c01_01_g01, BUFx2_ASAP7_75t_L, 42.228, 37.530
   c01_01, spare_c01_01_g02, NAND2x1_ASAP7_75t_L, 42.066, 36.720
   c01_01, spare_c01_01_g03, NAND3x1_ASAP7_75t_L, 41.850, 37.260
   c01_01, spare_c01_01_g04, NOR2x1_ASAP7_75t_L, 41.472, 36.720
   c01_01, spare_c01_01_g05, NOR3x1_ASAP7_75t_L, 42.606, 37.800
   c01_01, spare_c01_01_g06, AOI21x1_ASAP7_75t_L, 41.256, 37.800
   c01_01, spare_c01_01_g07, OAI21x1_ASAP7_75t_L, 41.418, 37.260
   c01_01, spare_c01_01_g08, AO22x1_ASAP7_75t_L, 41.742, 37.530
   c01_01, spare_c01_01_g09, OA22x2_ASAP7_75t_L, 41.742, 36.450
   c01_01, spare_c01_01_g10, XOR2x1_ASAP7_75t_L, 41.958, 37.800
   c01_01, spare_c01_01_g11, XNOR2x1_ASAP7_75t_L, 42.498, 37.530
   c01_01, spare_c01_01_g12, MAJx2_ASAP7_75t_L, 41.256, 36.990
   c01_01, spare_c01_01_tie, TIELOx1_ASAP7_75t_L, 41.904, 36.720
   c01_02, spare_c01_02_f0, SDFHx1_ASAP7_75t_L, 37.854, 62.370
   c01_02, spare_c01_02_f1, SDFHx1_ASAP7_75t_L, 37.908, 62.100
   c01_02, spare_c01_02_g00, INVx2_ASAP7_75t_L, 36.180, 61.830
   c01_02, spare_c01_02_g01, BUFx2_ASAP7_75t_L, 36.396, 61.830
   c01_02, spare_c01_02_g02, NAND2x1_ASAP7_75t_L, 36.936, 62.370
   c01_02, spare_c01_02_g03, NAND3x1_ASAP7_75t_L, 36.720, 61.830
   c01_02, spare_c01_02_g04, NOR2x1_ASAP7_75t_L, 36.180, 62.100
   c01_02, spare_c01_02_g05, NOR3x1_ASAP7_75t_L, 36.990, 61.560
   c01_02, spare_c01_02_g06, AOI21x1_ASAP7_75t_L, 36.504, 62.100
   c01_02, spare_c01_02_g07, OAI21x1_ASAP7_75t_L, 36.504, 62.370
   c01_02, spare_c01_02_g08, AO22x1_ASAP7_75t_L, 37.368, 62.370
   c01_02, spare_c01_02_g09, OA22x2_ASAP7_75t_L, 36.450, 61.560
   c01_02, spare_c01_02_g10, XOR2x1_ASAP7_75t_L, 37.422, 61.830
   c01_02, spare_c01_02_g11, XNOR2x1_ASAP7_75t_L, 37.584, 61.560
   c01_02, spare_c01_02_g12, MAJx2_ASAP7_75t_L, 37.098, 62.100
   c01_02, spare_c01_02_tie, TIELOx1_ASAP7_75t_L, 36.936, 62.100
   c01_03, spare_c01_03_f0, SDFHx1_ASAP7_75t_L, 38.070, 86.940
   c01_03, spare_c01_03_f1, SDFHx1_ASAP7_75t_L, 37.800, 87.210
   c01_03, spare_c01_03_g00, INVx2_ASAP7_75t_L, 36.612, 87.210
   c01_03, spare_c01_03_g01, BUFx2_ASAP7_75t_L, 36.234, 87.210
   c01_03, spare_c01_03_g02, NAND2x1_ASAP7_75t_L, 36.828, 87.210
   c01_03, spare_c01_03_g03, NAND3x1_ASAP7_75t_L, 37.746, 86.400
   c01_03, spare_c01_03_g04, NOR2x1_ASAP7_75t_L, 36.828, 86.670
   c01_03, spare_c01_03_g05, NOR3x1_ASAP7_75t_L, 37.422, 86.670
   c01_03, spare_c01_03_g06, AOI21x1_ASAP7_75t_L, 35.964, 86.940
   c01_03, spare_c01_03_g07, OAI21x1_ASAP7_75t_L, 36.612, 86.940
   c01_03, spare_c01_03_g08, AO22x1_ASAP7_75t_L, 37.044, 86.940
   c01_03, spare_c01_03_g09, OA22x2_ASAP7_75t_L, 37.530, 86.940
   c01_03, spare_c01_03_g10, XOR2x1_ASAP7_75t_L, 38.124, 86.670
   c01_03, spare_c01_03_g11, XNOR2x1_ASAP7_75t_L, 37.152, 87.210
   c01_03, spare_c01_03_g12, MAJx2_ASAP7_75t_L, 36.342, 86.670
   c01_03, spare_c01_03_tie, TIELOx1_ASAP7_75t_L, 36.450, 86.940
   c01_04, spare_c01_04_f0, SDFHx1_ASAP7_75t_L, 34.884, 110.700
   c01_04, spare_c01_04_f1, SDFHx1_ASAP7_75t_L, 34.506, 110.970
   c01_04, spare_c01_04_g00, INVx2_ASAP7_75t_L, 36.774, 112.320
   c01_04, spare_c01_04_g01, BUFx2_ASAP7_75t_L, 36.882, 112.050
   c01_04, spare_c01_04_g02, NAND2x1_ASAP7_75t_L, 36.990, 112.320
   c01_04, spare_c01_04_g03, NAND3x1_ASAP7_75t_L, 37.152, 112.050
   c01_04, spare_c01_04_g04, NOR2x1_ASAP7_75t_L, 36.558, 112.050
   c01_04, spare_c01_04_g05, NOR3x1_ASAP7_75t_L, 37.044, 112.590
   c01_04, spare_c01_04_g06, AOI21x1_ASAP7_75t_L, 37.422, 112.320
   c01_04, spare_c01_04_g07, OAI21x1_ASAP7_75t_L, 36.126, 112.590
   c01_04, spare_c01_04_g08, AO22x1_ASAP7_75t_L, 36.558, 112.590
   c01_04, spare_c01_04_g09, OA22x2_ASAP7_75t_L, 37.314, 111.780
   c01_04, spare_c01_04_g10, XOR2x1_ASAP7_75t_L, 36.990, 111.510
   c01_04, spare_c01_04_g11, XNOR2x1_ASAP7_75t_L, 36.288, 111.510
   c01_04, spare_c01_04_g12, MAJx2_ASAP7_75t_L, 37.098, 111.240
   c01_04, spare_c01_04_tie, TIELOx1_ASAP7_75t_L, 36.612, 112.320
   c01_05, spare_c01_05_f0, SDFHx1_ASAP7_75t_L, 41.796, 137.160
   c01_05, spare_c01_05_f1, SDFHx1_ASAP7_75t_L, 41.580, 137.700
   c01_05, spare_c01_05_g00, INVx2_ASAP7_75t_L, 41.418, 137.160
   c01_05, spare_c01_05_g01, BUFx2_ASAP7_75t_L, 42.552, 137.970
   c01_05, spare_c01_05_g02, NAND2x1_ASAP7_75t_L, 42.336, 138.240
   c01_05, spare_c01_05_g03, NAND3x1_ASAP7_75t_L, 41.526, 137.970
   c01_05, spare_c01_05_g04, NOR2x1_ASAP7_75t_L, 41.094, 137.160
   c01_05, spare_c01_05_g05, NOR3x1_ASAP7_75t_L, 41.742, 138.240
   c01_05, spare_c01_05_g06, AOI21x1_ASAP7_75t_L, 41.094, 137.970
   c01_05, spare_c01_05_g07, OAI21x1_ASAP7_75t_L, 41.580, 137.430
   c01_05, spare_c01_05_g08, AO22x1_ASAP7_75t_L, 41.094, 137.430
   c01_05, spare_c01_05_g09, OA22x2_ASAP7_75t_L, 41.094, 138.240
   c01_05, spare_c01_05_g10, XOR2x1_ASAP7_75t_L, 41.256, 136.890
   c01_05, spare_c01_05_g11, XNOR2x1_ASAP7_75t_L, 41.904, 136.890
   c01_05, spare_c01_05_g12, MAJx2_ASAP7_75t_L, 41.094, 137.700
   c01_05, spare_c01_05_tie, TIELOx1_ASAP7_75t_L, 41.634, 137.160
   c01_06, spare_c01_06_f0, SDFHx1_ASAP7_75t_L, 42.066, 162.000
   c01_06, spare_c01_06_f1, SDFHx1_ASAP7_75t_L, 42.120, 161.730
   c01_06, spare_c01_06_g00, INVx2_ASAP7_75t_L, 41.796, 161.460
   c01_06, spare_c01_06_g01, BUFx2_ASAP7_75t_L, 41.256, 162.540
   c01_06, spare_c01_06_g02, NAND2x1_ASAP7_75t_L, 41.526, 162.000
   c01_06, spare_c01_06_g03, NAND3x1_ASAP7_75t_L, 42.660, 162.540
   c01_06, spare_c01_06_g04, NOR2x1_ASAP7_75t_L, 42.012, 162.270
   c01_06, spare_c01_06_g05, NOR3x1_ASAP7_75t_L, 41.418, 162.270
   c01_06, spare_c01_06_g06, AOI21x1_ASAP7_75t_L, 41.580, 162.540
   c01_06, spare_c01_06_g07, OAI21x1_ASAP7_75t_L, 41.364, 161.730
   c01_06, spare_c01_06_g08, AO22x1_ASAP7_75t_L, 42.390, 162.270
   c01_06, spare_c01_06_g09, OA22x2_ASAP7_75t_L, 41.256, 161.460
   c01_06, spare_c01_06_g10, XOR2x1_ASAP7_75t_L, 42.012, 162.540
   c01_06, spare_c01_06_g11, XNOR2x1_ASAP7_75t_L, 42.174, 161.460
   c01_06, spare_c01_06_g12, MAJx2_ASAP7_75t_L, 42.822, 161.460
   c01_06, spare_c01_06_tie, TIELOx1_ASAP7_75t_L, 41.850, 162.000
   c02_00, spare_c02_00_f0, SDFHx1_ASAP7_75t_L, 52.488, 11.880
   c02_00, spare_c02_00_f1, SDFHx1_ASAP7_75t_L, 52.272, 12.420
   c02_00, spare_c02_00_g00, INVx2_ASAP7_75t_L, 53.082, 12.150
   c02_00, spare_c02_00_g01, BUFx2_ASAP7_75t_L, 53.298, 12.150
   c02_00, spare_c02_00_g02, NAND2x1_ASAP7_75t_L, 53.838, 11.610
   c02_00, spare_c02_00_g03, NAND3x1_ASAP7_75t_L, 54.216, 11.610
   c02_00, spare_c02_00_g04, NOR2x1_ASAP7_75t_L, 53.892, 12.420
   c02_00, spare_c02_00_g05, NOR3x1_ASAP7_75t_L, 54.324, 11.070
   c02_00, spare_c02_00_g06, AOI21x1_ASAP7_75t_L, 54.486, 11.340
   c02_00, spare_c02_00_g07, OAI21x1_ASAP7_75t_L, 54.378, 12.420
   c02_00, spare_c02_00_g08, AO22x1_ASAP7_75t_L, 54.000, 11.880
   c02_00, spare_c02_00_g09, OA22x2_ASAP7_75t_L, 54.378, 12.960
   c02_00, spare_c02_00_g10, XOR2x1_ASAP7_75t_L, 54.270, 13.500
   c02_00, spare_c02_00_g11, XNOR2x1_ASAP7_75t_L, 54.270, 13.230
   c02_00, spare_c02_00_g12, MAJx2_ASAP7_75t_L, 54.270, 12.690
   c02_00, spare_c02_00_tie, TIELOx1_ASAP7_75t_L, 52.866, 12.150
   c02_01, spare_c02_01_f0, SDFHx1_ASAP7_75t_L, 53.406, 38.070
   c02_01, spare_c02_01_f1, SDFHx1_ASAP7_75t_L, 52.056, 38.070
   c02_01, spare_c02_01_g00, INVx2_ASAP7_75t_L, 53.568, 37.530
   c02_01, spare_c02_01_g01, BUFx2_ASAP7_75t_L, 53.406, 37.260
   c02_01, spare_c02_01_g02, NAND2x1_ASAP7_75t_L, 53.244, 37.530
   c02_01, spare_c02_01_g03, NAND3x1_ASAP7_75t_L, 53.190, 37.800
   c02_01, spare_c02_01_g04, NOR2x1_ASAP7_75t_L, 52.920, 37.530
   c02_01, spare_c02_01_g05, NOR3x1_ASAP7_75t_L, 53.784, 36.990
   c02_01, spare_c02_01_g06, AOI21x1_ASAP7_75t_L, 52.920, 36.720
   c02_01, spare_c02_01_g07, OAI21x1_ASAP7_75t_L, 53.676, 37.260
   c02_01, spare_c02_01_g08, AO22x1_ASAP7_75t_L, 53.946, 37.800
   c02_01, spare_c02_01_g09, OA22x2_ASAP7_75t_L, 54.162, 36.720
   c02_01, spare_c02_01_g10, XOR2x1_ASAP7_75t_L, 53.514, 36.720
   c02_01, spare_c02_01_g11, XNOR2x1_ASAP7_75t_L, 52.974, 38.340
   c02_01, spare_c02_01_g12, MAJx2_ASAP7_75t_L, 54.162, 37.530
   c02_01, spare_c02_01_tie, TIELOx1_ASAP7_75t_L, 53.352, 36.720
   c02_02, spare_c02_02_f0, SDFHx1_ASAP7_75t_L, 62.370, 59.940
   c02_02, spare_c02_02_f1, SDFHx1_ASAP7_75t_L, 61.668, 60.210
   c02_02, spare_c02_02_g00, INVx2_ASAP7_75t_L, 61.290, 62.100
   c02_02, spare_c02_02_g01, BUFx2_ASAP7_75t_L, 61.128, 62.640
   c02_02, spare_c02_02_g02, NAND2x1_ASAP7_75t_L, 61.074, 62.370
   c02_02, spare_c02_02_g03, NAND3x1_ASAP7_75t_L, 62.694, 62.640
   c02_02, spare_c02_02_g04, NOR2x1_ASAP7_75t_L, 61.398, 62.370
   c02_02, spare_c02_02_g05, NOR3x1_ASAP7_75t_L, 61.506, 62.100
   c02_02, spare_c02_02_g06, AOI21x1_ASAP7_75t_L, 60.480, 61.830
   c02_02, spare_c02_02_g07, OAI21x1_ASAP7_75t_L, 60.480, 62.370
   c02_02, spare_c02_02_g08, AO22x1_ASAP7_75t_L, 60.912, 61.830
   c02_02, spare_c02_02_g09, OA22x2_ASAP7_75t_L, 62.586, 62.100
   c02_02, spare_c02_02_g10, XOR2x1_ASAP7_75t_L, 62.586, 62.370
   c02_02, spare_c02_02_g11, XNOR2x1_ASAP7_75t_L, 63.126, 62.100
   c02_02, spare_c02_02_g12, MAJx2_ASAP7_75t_L, 60.534, 62.100
   c02_02, spare_c02_02_tie, TIELOx1_ASAP7_75t_L, 60.912, 62.370
   c02_03, spare_c02_03_f0, SDFHx1_ASAP7_75t_L, 62.424, 87.210
   c02_03, spare_c02_03_f1, SDFHx1_ASAP7_75t_L, 62.586, 86.940
   c02_03, spare_c02_03_g00, INVx2_ASAP7_75t_L, 61.776, 86.670
   c02_03, spare_c02_03_g01, BUFx2_ASAP7_75t_L, 62.586, 86.670
   c02_03, spare_c02_03_g02, NAND2x1_ASAP7_75t_L, 61.452, 86.670
   c02_03, spare_c02_03_g03, NAND3x1_ASAP7_75t_L, 61.344, 87.480
   c02_03, spare_c02_03_g04, NOR2x1_ASAP7_75t_L, 61.236, 86.940
   c02_03, spare_c02_03_g05, NOR3x1_ASAP7_75t_L, 61.938, 87.480
   c02_03, spare_c02_03_g06, AOI21x1_ASAP7_75t_L, 61.560, 86.940
   c02_03, spare_c02_03_g07, OAI21x1_ASAP7_75t_L, 62.100, 86.940
   c02_03, spare_c02_03_g08, AO22x1_ASAP7_75t_L, 61.452, 87.750
   c02_03, spare_c02_03_g09, OA22x2_ASAP7_75t_L, 62.532, 87.480
   c02_03, spare_c02_03_g10, XOR2x1_ASAP7_75t_L, 61.776, 87.210
   c02_03, spare_c02_03_g11, XNOR2x1_ASAP7_75t_L, 62.316, 87.750
   c02_03, spare_c02_03_g12, MAJx2_ASAP7_75t_L, 61.290, 87.210
   c02_03, spare_c02_03_tie, TIELOx1_ASAP7_75t_L, 61.290, 86.670
   c02_04, spare_c02_04_f0, SDFHx1_ASAP7_75t_L, 63.126, 112.050
   c02_04, spare_c02_04_f1, SDFHx1_ASAP7_75t_L, 62.316, 111.780
   c02_04, spare_c02_04_g00, INVx2_ASAP7_75t_L, 61.236, 112.590
   c02_04, spare_c02_04_g01, BUFx2_ASAP7_75t_L, 62.154, 112.320
   c02_04, spare_c02_04_g02, NAND2x1_ASAP7_75t_L, 61.452, 112.590
   c02_04, spare_c02_04_g03, NAND3x1_ASAP7_75t_L, 62.100, 112.860
   c02_04, spare_c02_04_g04, NOR2x1_ASAP7_75t_L, 61.830, 112.320
   c02_04, spare_c02_04_g05, NOR3x1_ASAP7_75t_L, 62.370, 111.510
   c02_04, spare_c02_04_g06, AOI21x1_ASAP7_75t_L, 61.614, 111.780
   c02_04, spare_c02_04_g07, OAI21x1_ASAP7_75t_L, 61.236, 112.320
   c02_04, spare_c02_04_g08, AO22x1_ASAP7_75t_L, 61.830, 112.050
   c02_04, spare_c02_04_g09, OA22x2_ASAP7_75t_L, 61.128, 112.050
   c02_04, spare_c02_04_g10, XOR2x1_ASAP7_75t_L, 61.830, 112.590
   c02_04, spare_c02_04_g11, XNOR2x1_ASAP7_75t_L, 62.478, 112.590
   c02_04, spare_c02_04_g12, MAJx2_ASAP7_75t_L, 61.128, 111.780
   c02_04, spare_c02_04_tie, TIELOx1_ASAP7_75t_L, 61.668, 112.320
   c02_05, spare_c02_05_f0, SDFHx1_ASAP7_75t_L, 52.650, 136.350
   c02_05, spare_c02_05_f1, SDFHx1_ASAP7_75t_L, 52.596, 136.890
   c02_05, spare_c02_05_g00, INVx2_ASAP7_75t_L, 53.622, 137.430
   c02_05, spare_c02_05_g01, BUFx2_ASAP7_75t_L, 53.838, 137.430
   c02_05, spare_c02_05_g02, NAND2x1_ASAP7_75t_L, 53.892, 137.700
   c02_05, spare_c02_05_g03, NAND3x1_ASAP7_75t_L, 53.730, 136.620
   c02_05, spare_c02_05_g04, NOR2x1_ASAP7_75t_L, 54.378, 136.620
   c02_05, spare_c02_05_g05, NOR3x1_ASAP7_75t_L, 54.000, 138.240
   c02_05, spare_c02_05_g06, AOI21x1_ASAP7_75t_L, 53.838, 137.160
   c02_05, spare_c02_05_g07, OAI21x1_ASAP7_75t_L, 53.514, 138.240
   c02_05, spare_c02_05_g08, AO22x1_ASAP7_75t_L, 54.216, 137.700
   c02_05, spare_c02_05_g09, OA22x2_ASAP7_75t_L, 54.000, 136.350
   c02_05, spare_c02_05_g10, XOR2x1_ASAP7_75t_L, 54.108, 137.430
   c02_05, spare_c02_05_g11, XNOR2x1_ASAP7_75t_L, 54.054, 137.970
   c02_05, spare_c02_05_g12, MAJx2_ASAP7_75t_L, 53.946, 136.890
   c02_05, spare_c02_05_tie, TIELOx1_ASAP7_75t_L, 53.460, 137.430
   c02_06, spare_c02_06_f0, SDFHx1_ASAP7_75t_L, 53.352, 160.920
   c02_06, spare_c02_06_f1, SDFHx1_ASAP7_75t_L, 52.758, 161.190
   c02_06, spare_c02_06_g00, INVx2_ASAP7_75t_L, 54.000, 162.810
   c02_06, spare_c02_06_g01, BUFx2_ASAP7_75t_L, 53.244, 162.540
   c02_06, spare_c02_06_g02, NAND2x1_ASAP7_75t_L, 54.324, 162.540
   c02_06, spare_c02_06_g03, NAND3x1_ASAP7_75t_L, 53.946, 161.460
   c02_06, spare_c02_06_g04, NOR2x1_ASAP7_75t_L, 54.000, 161.730
   c02_06, spare_c02_06_g05, NOR3x1_ASAP7_75t_L, 53.514, 162.540
   c02_06, spare_c02_06_g06, AOI21x1_ASAP7_75t_L, 54.324, 162.270
   c02_06, spare_c02_06_g07, OAI21x1_ASAP7_75t_L, 54.378, 162.810
   c02_06, spare_c02_06_g08, AO22x1_ASAP7_75t_L, 53.514, 161.730
   c02_06, spare_c02_06_g09, OA22x2_ASAP7_75t_L, 53.730, 163.080
   c02_06, spare_c02_06_g10, XOR2x1_ASAP7_75t_L, 53.190, 162.270
   c02_06, spare_c02_06_g11, XNOR2x1_ASAP7_75t_L, 54.108, 161.190
   c02_06, spare_c02_06_g12, MAJx2_ASAP7_75t_L, 53.838, 162.270
   c02_06, spare_c02_06_tie, TIELOx1_ASAP7_75t_L, 54.108, 162.540
   c03_00, spare_c03_00_f0, SDFHx1_ASAP7_75t_L, 91.908, 12.420
   c03_00, spare_c03_00_f1, SDFHx1_ASAP7_75t_L, 91.962, 12.960
   c03_00, spare_c03_00_g00, INVx2_ASAP7_75t_L, 90.990, 12.960
   c03_00, spare_c03_00_g01, BUFx2_ASAP7_75t_L, 92.610, 11.880
   c03_00, spare_c03_00_g02, NAND2x1_ASAP7_75t_L, 91.314, 12.960
   c03_00, spare_c03_00_g03, NAND3x1_ASAP7_75t_L, 91.314, 11.880
   c03_00, spare_c03_00_g04, NOR2x1_ASAP7_75t_L, 90.882, 12.420
   c03_00, spare_c03_00_g05, NOR3x1_ASAP7_75t_L, 91.476, 12.150
   c03_00, spare_c03_00_g06, AOI21x1_ASAP7_75t_L, 90.828, 11.880
   c03_00, spare_c03_00_g07, OAI21x1_ASAP7_75t_L, 90.828, 12.690
   c03_00, spare_c03_00_g08, AO22x1_ASAP7_75t_L, 92.124, 11.880
   c03_00, spare_c03_00_g09, OA22x2_ASAP7_75t_L, 92.718, 12.150
   c03_00, spare_c03_00_g10, XOR2x1_ASAP7_75t_L, 92.610, 12.690
   c03_00, spare_c03_00_g11, XNOR2x1_ASAP7_75t_L, 92.070, 12.150
   c03_00, spare_c03_00_g12, MAJx2_ASAP7_75t_L, 91.422, 12.420
   c03_00, spare_c03_00_tie, TIELOx1_ASAP7_75t_L, 91.260, 12.420
   c03_01, spare_c03_01_f0, SDFHx1_ASAP7_75t_L, 100.278, 37.800
   c03_01, spare_c03_01_f1, SDFHx1_ASAP7_75t_L, 103.140, 37.800
   c03_01, spare_c03_01_g00, INVx2_ASAP7_75t_L, 91.098, 36.990
   c03_01, spare_c03_01_g01, BUFx2_ASAP7_75t_L, 92.340, 37.800
   c03_01, spare_c03_01_g02, NAND2x1_ASAP7_75t_L, 91.206, 36.720
   c03_01, spare_c03_01_g03, NAND3x1_ASAP7_75t_L, 92.448, 37.530
   c03_01, spare_c03_01_g04, NOR2x1_ASAP7_75t_L, 91.260, 37.260
   c03_01, spare_c03_01_g05, NOR3x1_ASAP7_75t_L, 91.260, 37.530
   c03_01, spare_c03_01_g06, AOI21x1_ASAP7_75t_L, 91.152, 37.800
   c03_01, spare_c03_01_g07, OAI21x1_ASAP7_75t_L, 91.638, 37.260
   c03_01, spare_c03_01_g08, AO22x1_ASAP7_75t_L, 91.530, 36.990
   c03_01, spare_c03_01_g09, OA22x2_ASAP7_75t_L, 91.530, 36.720
   c03_01, spare_c03_01_g10, XOR2x1_ASAP7_75t_L, 92.070, 37.260
   c03_01, spare_c03_01_g11, XNOR2x1_ASAP7_75t_L, 92.016, 36.990
   c03_01, spare_c03_01_g12, MAJx2_ASAP7_75t_L, 92.070, 36.720
   c03_01, spare_c03_01_tie, TIELOx1_ASAP7_75t_L, 92.070, 37.800
   c03_02, spare_c03_02_f0, SDFHx1_ASAP7_75t_L, 88.398, 62.370
   c03_02, spare_c03_02_f1, SDFHx1_ASAP7_75t_L, 87.534, 61.830
   c03_02, spare_c03_02_g00, INVx2_ASAP7_75t_L, 86.292, 62.370
   c03_02, spare_c03_02_g01, BUFx2_ASAP7_75t_L, 86.454, 61.830
   c03_02, spare_c03_02_g02, NAND2x1_ASAP7_75t_L, 86.184, 62.640
   c03_02, spare_c03_02_g03, NAND3x1_ASAP7_75t_L, 87.858, 62.640
   c03_02, spare_c03_02_g04, NOR2x1_ASAP7_75t_L, 86.130, 61.830
   c03_02, spare_c03_02_g05, NOR3x1_ASAP7_75t_L, 86.940, 61.830
   c03_02, spare_c03_02_g06, AOI21x1_ASAP7_75t_L, 86.778, 62.370
   c03_02, spare_c03_02_g07, OAI21x1_ASAP7_75t_L, 85.968, 62.910
   c03_02, spare_c03_02_g08, AO22x1_ASAP7_75t_L, 86.184, 62.100
   c03_02, spare_c03_02_g09, OA22x2_ASAP7_75t_L, 87.210, 62.370
   c03_02, spare_c03_02_g10, XOR2x1_ASAP7_75t_L, 87.750, 62.370
   c03_02, spare_c03_02_g11, XNOR2x1_ASAP7_75t_L, 88.992, 62.640
   c03_02, spare_c03_02_g12, MAJx2_ASAP7_75t_L, 86.508, 62.640
   c03_02, spare_c03_02_tie, TIELOx1_ASAP7_75t_L, 86.724, 61.830
   c03_03, spare_c03_03_f0, SDFHx1_ASAP7_75t_L, 87.750, 87.210
   c03_03, spare_c03_03_f1, SDFHx1_ASAP7_75t_L, 86.832, 86.940
   c03_03, spare_c03_03_g00, INVx2_ASAP7_75t_L, 85.914, 87.480
   c03_03, spare_c03_03_g01, BUFx2_ASAP7_75t_L, 85.482, 87.210
   c03_03, spare_c03_03_g02, NAND2x1_ASAP7_75t_L, 85.860, 87.210
   c03_03, spare_c03_03_g03, NAND3x1_ASAP7_75t_L, 85.806, 86.670
   c03_03, spare_c03_03_g04, NOR2x1_ASAP7_75t_L, 85.914, 86.940
   c03_03, spare_c03_03_g05, NOR3x1_ASAP7_75t_L, 85.320, 86.940
   c03_03, spare_c03_03_g06, AOI21x1_ASAP7_75t_L, 86.400, 86.940
   c03_03, spare_c03_03_g07, OAI21x1_ASAP7_75t_L, 86.346, 86.400
   c03_03, spare_c03_03_g08, AO22x1_ASAP7_75t_L, 86.184, 87.210
   c03_03, spare_c03_03_g09, OA22x2_ASAP7_75t_L, 86.670, 87.210
   c03_03, spare_c03_03_g10, XOR2x1_ASAP7_75t_L, 87.642, 87.480
   c03_03, spare_c03_03_g11, XNOR2x1_ASAP7_75t_L, 88.236, 86.940
   c03_03, spare_c03_03_g12, MAJx2_ASAP7_75t_L, 87.264, 87.210
   c03_03, spare_c03_03_tie, TIELOx1_ASAP7_75t_L, 86.238, 86.940
   c03_04, spare_c03_04_f0, SDFHx1_ASAP7_75t_L, 87.102, 112.050
   c03_04, spare_c03_04_f1, SDFHx1_ASAP7_75t_L, 87.426, 111.780
   c03_04, spare_c03_04_g00, INVx2_ASAP7_75t_L, 86.562, 111.780
   c03_04, spare_c03_04_g01, BUFx2_ASAP7_75t_L, 86.292, 111.780
   c03_04, spare_c03_04_g02, NAND2x1_ASAP7_75t_L, 86.184, 112.050
   c03_04, spare_c03_04_g03, NAND3x1_ASAP7_75t_L, 86.994, 112.860
   c03_04, spare_c03_04_g04, NOR2x1_ASAP7_75t_L, 86.022, 112.320
   c03_04, spare_c03_04_g05, NOR3x1_ASAP7_75t_L, 86.508, 112.050
   c03_04, spare_c03_04_g06, AOI21x1_ASAP7_75t_L, 85.698, 111.780
   c03_04, spare_c03_04_g07, OAI21x1_ASAP7_75t_L, 85.320, 112.050
   c03_04, spare_c03_04_g08, AO22x1_ASAP7_75t_L, 85.752, 112.860
   c03_04, spare_c03_04_g09, OA22x2_ASAP7_75t_L, 86.400, 112.320
   c03_04, spare_c03_04_g10, XOR2x1_ASAP7_75t_L, 86.778, 111.780
   c03_04, spare_c03_04_g11, XNOR2x1_ASAP7_75t_L, 86.238, 112.860
   c03_04, spare_c03_04_g12, MAJx2_ASAP7_75t_L, 85.320, 112.320
   c03_04, spare_c03_04_tie, TIELOx1_ASAP7_75t_L, 86.130, 111.780
   c03_05, spare_c03_05_f0, SDFHx1_ASAP7_75t_L, 91.314, 137.160
   c03_05, spare_c03_05_f1, SDFHx1_ASAP7_75t_L, 91.800, 136.890
   c03_05, spare_c03_05_g00, INVx2_ASAP7_75t_L, 91.584, 138.240
   c03_05, spare_c03_05_g01, BUFx2_ASAP7_75t_L, 90.990, 136.890
   c03_05, spare_c03_05_g02, NAND2x1_ASAP7_75t_L, 90.828, 137.970
   c03_05, spare_c03_05_g03, NAND3x1_ASAP7_75t_L, 91.260, 137.700
   c03_05, spare_c03_05_g04, NOR2x1_ASAP7_75t_L, 91.314, 137.430
   c03_05, spare_c03_05_g05, NOR3x1_ASAP7_75t_L, 91.152, 137.970
   c03_05, spare_c03_05_g06, AOI21x1_ASAP7_75t_L, 90.828, 137.700
   c03_05, spare_c03_05_g07, OAI21x1_ASAP7_75t_L, 90.936, 138.240
   c03_05, spare_c03_05_g08, AO22x1_ASAP7_75t_L, 90.828, 137.430
   c03_05, spare_c03_05_g09, OA22x2_ASAP7_75t_L, 91.260, 136.890
   c03_05, spare_c03_05_g10, XOR2x1_ASAP7_75t_L, 92.016, 137.700
   c03_05, spare_c03_05_g11, XNOR2x1_ASAP7_75t_L, 92.394, 137.970
   c03_05, spare_c03_05_g12, MAJx2_ASAP7_75t_L, 90.828, 137.160
   c03_05, spare_c03_05_tie, TIELOx1_ASAP7_75t_L, 90.828, 136.890
   c03_06, spare_c03_06_f0, SDFHx1_ASAP7_75t_L, 91.692, 162.540
   c03_06, spare_c03_06_f1, SDFHx1_ASAP7_75t_L, 92.448, 163.080
   c03_06, spare_c03_06_g00, INVx2_ASAP7_75t_L, 91.476, 162.540
   c03_06, spare_c03_06_g01, BUFx2_ASAP7_75t_L, 92.016, 162.810
   c03_06, spare_c03_06_g02, NAND2x1_ASAP7_75t_L, 91.206, 162.000
   c03_06, spare_c03_06_g03, NAND3x1_ASAP7_75t_L, 92.286, 162.810
   c03_06, spare_c03_06_g04, NOR2x1_ASAP7_75t_L, 90.990, 162.540
   c03_06, spare_c03_06_g05, NOR3x1_ASAP7_75t_L, 91.854, 163.080
   c03_06, spare_c03_06_g06, AOI21x1_ASAP7_75t_L, 91.584, 162.270
   c03_06, spare_c03_06_g07, OAI21x1_ASAP7_75t_L, 90.936, 161.730
   c03_06, spare_c03_06_g08, AO22x1_ASAP7_75t_L, 91.530, 162.810
   c03_06, spare_c03_06_g09, OA22x2_ASAP7_75t_L, 90.936, 162.270
   c03_06, spare_c03_06_g10, XOR2x1_ASAP7_75t_L, 91.530, 162.000
   c03_06, spare_c03_06_g11, XNOR2x1_ASAP7_75t_L, 92.016, 162.270
   c03_06, spare_c03_06_g12, MAJx2_ASAP7_75t_L, 91.422, 161.730
   c03_06, spare_c03_06_tie, TIELOx1_ASAP7_75t_L, 91.314, 162.540
   c04_00, spare_c04_00_f0, SDFHx1_ASAP7_75t_L, 102.762, 11.070
   c04_00, spare_c04_00_f1, SDFHx2_ASAP7_75t_L, 102.276, 11.340
   c04_00, spare_c04_00_g00, INVx2_ASAP7_75t_L, 103.140, 11.880
   c04_00, spare_c04_00_g01, BUFx2_ASAP7_75t_L, 103.788, 12.420
   c04_00, spare_c04_00_g02, NAND2x1_ASAP7_75t_L, 102.708, 12.420
   c04_00, spare_c04_00_g03, NAND3x1_ASAP7_75t_L, 103.032, 12.420
   c04_00, spare_c04_00_g04, NOR2x1_ASAP7_75t_L, 104.058, 11.880
   c04_00, spare_c04_00_g05, NOR3x1_ASAP7_75t_L, 104.004, 11.340
   c04_00, spare_c04_00_g06, AOI21x1_ASAP7_75t_L, 104.220, 12.960
   c04_00, spare_c04_00_g07, OAI21x1_ASAP7_75t_L, 104.166, 11.610
   c04_00, spare_c04_00_g08, AO22x1_ASAP7_75t_L, 104.058, 12.420
   c04_00, spare_c04_00_g09, OA22x2_ASAP7_75t_L, 103.626, 11.610
   c04_00, spare_c04_00_g10, XOR2x1_ASAP7_75t_L, 103.950, 13.230
   c04_00, spare_c04_00_g11, XNOR2x1_ASAP7_75t_L, 102.978, 11.610
   c04_00, spare_c04_00_g12, MAJx2_ASAP7_75t_L, 103.518, 12.960
   c04_00, spare_c04_00_tie, TIELOx1_ASAP7_75t_L, 103.680, 11.340
   c04_01, spare_c04_01_f0, SDFHx1_ASAP7_75t_L, 103.302, 38.070
   c04_01, spare_c04_01_f1, SDFHx1_ASAP7_75t_L, 102.708, 36.180
   c04_01, spare_c04_01_g00, INVx2_ASAP7_75t_L, 103.950, 37.530
   c04_01, spare_c04_01_g01, BUFx2_ASAP7_75t_L, 104.166, 37.530
   c04_01, spare_c04_01_g02, NAND2x1_ASAP7_75t_L, 102.978, 36.990
   c04_01, spare_c04_01_g03, NAND3x1_ASAP7_75t_L, 103.302, 36.990
   c04_01, spare_c04_01_g04, NOR2x1_ASAP7_75t_L, 102.816, 37.800
   c04_01, spare_c04_01_g05, NOR3x1_ASAP7_75t_L, 103.842, 36.720
   c04_01, spare_c04_01_g06, AOI21x1_ASAP7_75t_L, 104.058, 36.180
   c04_01, spare_c04_01_g07, OAI21x1_ASAP7_75t_L, 102.708, 37.260
   c04_01, spare_c04_01_g08, AO22x1_ASAP7_75t_L, 102.762, 37.530
   c04_01, spare_c04_01_g09, OA22x2_ASAP7_75t_L, 103.788, 37.260
   c04_01, spare_c04_01_g10, XOR2x1_ASAP7_75t_L, 103.194, 36.720
   c04_01, spare_c04_01_g11, XNOR2x1_ASAP7_75t_L, 103.140, 37.260
   c04_01, spare_c04_01_g12, MAJx2_ASAP7_75t_L, 103.248, 37.530
   c04_01, spare_c04_01_tie, TIELOx1_ASAP7_75t_L, 103.734, 37.530
   c04_02, spare_c04_02_f0, SDFHx1_ASAP7_75t_L, 112.752, 62.910
   c04_02, spare_c04_02_f1, SDFHx1_ASAP7_75t_L, 112.752, 62.640
   c04_02, spare_c04_02_g00, INVx2_ASAP7_75t_L, 112.968, 62.100
   c04_02, spare_c04_02_g01, BUFx2_ASAP7_75t_L, 112.806, 62.370
   c04_02, spare_c04_02_g02, NAND2x1_ASAP7_75t_L, 111.942, 62.100
   c04_02, spare_c04_02_g03, NAND3x1_ASAP7_75t_L, 111.510, 63.180
   c04_02, spare_c04_02_g04, NOR2x1_ASAP7_75t_L, 111.618, 62.100
   c04_02, spare_c04_02_g05, NOR3x1_ASAP7_75t_L, 112.158, 62.640
   c04_02, spare_c04_02_g06, AOI21x1_ASAP7_75t_L, 111.186, 62.370
   c04_02, spare_c04_02_g07, OAI21x1_ASAP7_75t_L, 110.970, 62.100
   c04_02, spare_c04_02_g08, AO22x1_ASAP7_75t_L, 112.158, 62.370
   c04_02, spare_c04_02_g09, OA22x2_ASAP7_75t_L, 112.050, 62.910
   c04_02, spare_c04_02_g10, XOR2x1_ASAP7_75t_L, 112.104, 63.180
   c04_02, spare_c04_02_g11, XNOR2x1_ASAP7_75t_L, 112.806, 61.560
   c04_02, spare_c04_02_g12, MAJx2_ASAP7_75t_L, 111.510, 62.640
   c04_02, spare_c04_02_tie, TIELOx1_ASAP7_75t_L, 112.644, 62.370
   c04_03, spare_c04_03_f0, SDFHx1_ASAP7_75t_L, 111.348, 86.670
   c04_03, spare_c04_03_f1, SDFHx1_ASAP7_75t_L, 113.238, 86.130
   c04_03, spare_c04_03_g00, INVx2_ASAP7_75t_L, 112.158, 86.130
   c04_03, spare_c04_03_g01, BUFx2_ASAP7_75t_L, 111.510, 87.210
   c04_03, spare_c04_03_g02, NAND2x1_ASAP7_75t_L, 111.780, 87.210
   c04_03, spare_c04_03_g03, NAND3x1_ASAP7_75t_L, 112.536, 87.480
   c04_03, spare_c04_03_g04, NOR2x1_ASAP7_75t_L, 112.374, 86.130
   c04_03, spare_c04_03_g05, NOR3x1_ASAP7_75t_L, 113.130, 87.480
   c04_03, spare_c04_03_g06, AOI21x1_ASAP7_75t_L, 111.510, 87.480
   c04_03, spare_c04_03_g07, OAI21x1_ASAP7_75t_L, 112.158, 86.940
   c04_03, spare_c04_03_g08, AO22x1_ASAP7_75t_L, 112.752, 87.210
   c04_03, spare_c04_03_g09, OA22x2_ASAP7_75t_L, 111.996, 87.480
   c04_03, spare_c04_03_g10, XOR2x1_ASAP7_75t_L, 112.104, 87.210
   c04_03, spare_c04_03_g11, XNOR2x1_ASAP7_75t_L, 113.400, 87.210
   c04_03, spare_c04_03_g12, MAJx2_ASAP7_75t_L, 111.672, 86.940
   c04_03, spare_c04_03_tie, TIELOx1_ASAP7_75t_L, 113.238, 87.210
   c04_04, spare_c04_04_f0, SDFHx1_ASAP7_75t_L, 112.428, 112.590
   c04_04, spare_c04_04_f1, SDFHx1_ASAP7_75t_L, 112.698, 112.320
   c04_04, spare_c04_04_g00, INVx2_ASAP7_75t_L, 111.294, 112.590
   c04_04, spare_c04_04_g01, BUFx2_ASAP7_75t_L, 111.510, 112.590
   c04_04, spare_c04_04_g02, NAND2x1_ASAP7_75t_L, 111.294, 112.320
   c04_04, spare_c04_04_g03, NAND3x1_ASAP7_75t_L, 112.374, 111.510
   c04_04, spare_c04_04_g04, NOR2x1_ASAP7_75t_L, 111.564, 111.510
   c04_04, spare_c04_04_g05, NOR3x1_ASAP7_75t_L, 111.618, 112.320
   c04_04, spare_c04_04_g06, AOI21x1_ASAP7_75t_L, 111.726, 112.050
   c04_04, spare_c04_04_g07, OAI21x1_ASAP7_75t_L, 111.402, 111.780
   c04_04, spare_c04_04_g08, AO22x1_ASAP7_75t_L, 111.834, 111.780
   c04_04, spare_c04_04_g09, OA22x2_ASAP7_75t_L, 111.888, 112.590
   c04_04, spare_c04_04_g10, XOR2x1_ASAP7_75t_L, 112.320, 111.780
   c04_04, spare_c04_04_g11, XNOR2x1_ASAP7_75t_L, 112.212, 112.050
   c04_04, spare_c04_04_g12, MAJx2_ASAP7_75t_L, 112.212, 112.320
   c04_04, spare_c04_04_tie, TIELOx1_ASAP7_75t_L, 111.132, 112.590
   c04_05, spare_c04_05_f0, SDFHx1_ASAP7_75t_L, 102.816, 138.240
   c04_05, spare_c04_05_f1, SDFHx1_ASAP7_75t_L, 102.978, 137.970
   c04_05, spare_c04_05_g00, INVx2_ASAP7_75t_L, 104.004, 137.700
   c04_05, spare_c04_05_g01, BUFx2_ASAP7_75t_L, 104.328, 137.970
   c04_05, spare_c04_05_g02, NAND2x1_ASAP7_75t_L, 103.896, 136.620
   c04_05, spare_c04_05_g03, NAND3x1_ASAP7_75t_L, 103.950, 138.510
   c04_05, spare_c04_05_g04, NOR2x1_ASAP7_75t_L, 104.166, 138.240
   c04_05, spare_c04_05_g05, NOR3x1_ASAP7_75t_L, 103.950, 136.080
   c04_05, spare_c04_05_g06, AOI21x1_ASAP7_75t_L, 104.220, 136.620
   c04_05, spare_c04_05_g07, OAI21x1_ASAP7_75t_L, 104.220, 137.700
   c04_05, spare_c04_05_g08, AO22x1_ASAP7_75t_L, 104.166, 137.430
   c04_05, spare_c04_05_g09, OA22x2_ASAP7_75t_L, 104.112, 136.350
   c04_05, spare_c04_05_g10, XOR2x1_ASAP7_75t_L, 103.302, 136.080
   c04_05, spare_c04_05_g11, XNOR2x1_ASAP7_75t_L, 104.004, 136.890
   c04_05, spare_c04_05_g12, MAJx2_ASAP7_75t_L, 103.626, 136.350
   c04_05, spare_c04_05_tie, TIELOx1_ASAP7_75t_L, 103.842, 137.700
   c04_06, spare_c04_06_f0, SDFHx1_ASAP7_75t_L, 102.762, 162.000
   c04_06, spare_c04_06_f1, SDFHx1_ASAP7_75t_L, 102.924, 160.920
   c04_06, spare_c04_06_g00, INVx2_ASAP7_75t_L, 103.734, 161.460
   c04_06, spare_c04_06_g01, BUFx2_ASAP7_75t_L, 103.410, 162.270
   c04_06, spare_c04_06_g02, NAND2x1_ASAP7_75t_L, 103.680, 162.270
   c04_06, spare_c04_06_g03, NAND3x1_ASAP7_75t_L, 103.086, 162.810
   c04_06, spare_c04_06_g04, NOR2x1_ASAP7_75t_L, 103.410, 161.460
   c04_06, spare_c04_06_g05, NOR3x1_ASAP7_75t_L, 104.004, 161.190
   c04_06, spare_c04_06_g06, AOI21x1_ASAP7_75t_L, 104.220, 161.730
   c04_06, spare_c04_06_g07, OAI21x1_ASAP7_75t_L, 103.680, 162.810
   c04_06, spare_c04_06_g08, AO22x1_ASAP7_75t_L, 104.004, 162.270
   c04_06, spare_c04_06_g09, OA22x2_ASAP7_75t_L, 102.870, 162.270
   c04_06, spare_c04_06_g10, XOR2x1_ASAP7_75t_L, 103.572, 162.540
   c04_06, spare_c04_06_g11, XNOR2x1_ASAP7_75t_L, 102.978, 161.190
   c04_06, spare_c04_06_g12, MAJx2_ASAP7_75t_L, 103.734, 161.730
   c04_06, spare_c04_06_tie, TIELOx1_ASAP7_75t_L, 103.842, 161.190
   c05_00, spare_c05_00_f0, SDFHx1_ASAP7_75t_L, 141.588, 12.150
   c05_00, spare_c05_00_f1, SDFHx1_ASAP7_75t_L, 141.588, 11.880
   c05_00, spare_c05_00_g00, INVx2_ASAP7_75t_L, 141.480, 12.420
   c05_00, spare_c05_00_g01, BUFx2_ASAP7_75t_L, 141.318, 12.690
   c05_00, spare_c05_00_g02, NAND2x1_ASAP7_75t_L, 140.994, 12.690
   c05_00, spare_c05_00_g03, NAND3x1_ASAP7_75t_L, 141.588, 12.690
   c05_00, spare_c05_00_g04, NOR2x1_ASAP7_75t_L, 140.670, 12.690
   c05_00, spare_c05_00_g05, NOR3x1_ASAP7_75t_L, 141.534, 11.610
   c05_00, spare_c05_00_g06, AOI21x1_ASAP7_75t_L, 141.156, 12.150
   c05_00, spare_c05_00_g07, OAI21x1_ASAP7_75t_L, 140.724, 12.150
   c05_00, spare_c05_00_g08, AO22x1_ASAP7_75t_L, 141.102, 11.880
   c05_00, spare_c05_00_g09, OA22x2_ASAP7_75t_L, 140.616, 12.420
   c05_00, spare_c05_00_g10, XOR2x1_ASAP7_75t_L, 140.670, 12.960
   c05_00, spare_c05_00_g11, XNOR2x1_ASAP7_75t_L, 141.750, 12.960
   c05_00, spare_c05_00_g12, MAJx2_ASAP7_75t_L, 141.696, 12.420
   c05_00, spare_c05_00_tie, TIELOx1_ASAP7_75t_L, 141.318, 12.420
   c05_01, spare_c05_01_f0, SDFHx1_ASAP7_75t_L, 141.588, 37.260
   c05_01, spare_c05_01_f1, SDFHx1_ASAP7_75t_L, 142.398, 37.530
   c05_01, spare_c05_01_g00, INVx2_ASAP7_75t_L, 140.670, 36.990
   c05_01, spare_c05_01_g01, BUFx2_ASAP7_75t_L, 141.642, 37.530
   c05_01, spare_c05_01_g02, NAND2x1_ASAP7_75t_L, 140.886, 36.990
   c05_01, spare_c05_01_g03, NAND3x1_ASAP7_75t_L, 140.724, 36.720
   c05_01, spare_c05_01_g04, NOR2x1_ASAP7_75t_L, 142.074, 37.530
   c05_01, spare_c05_01_g05, NOR3x1_ASAP7_75t_L, 141.534, 37.800
   c05_01, spare_c05_01_g06, AOI21x1_ASAP7_75t_L, 140.562, 37.260
   c05_01, spare_c05_01_g07, OAI21x1_ASAP7_75t_L, 140.724, 37.530
   c05_01, spare_c05_01_g08, AO22x1_ASAP7_75t_L, 141.156, 37.530
   c05_01, spare_c05_01_g09, OA22x2_ASAP7_75t_L, 141.048, 37.260
   c05_01, spare_c05_01_g10, XOR2x1_ASAP7_75t_L, 142.128, 37.800
   c05_01, spare_c05_01_g11, XNOR2x1_ASAP7_75t_L, 142.344, 36.990
   c05_01, spare_c05_01_g12, MAJx2_ASAP7_75t_L, 141.210, 36.990
   c05_01, spare_c05_01_tie, TIELOx1_ASAP7_75t_L, 141.912, 37.530
   c05_02, spare_c05_02_f0, SDFHx1_ASAP7_75t_L, 138.132, 62.370
   c05_02, spare_c05_02_f1, SDFHx1_ASAP7_75t_L, 138.132, 62.100
   c05_02, spare_c05_02_g00, INVx2_ASAP7_75t_L, 136.296, 61.830
   c05_02, spare_c05_02_g01, BUFx2_ASAP7_75t_L, 136.512, 61.830
   c05_02, spare_c05_02_g02, NAND2x1_ASAP7_75t_L, 136.782, 61.830
   c05_02, spare_c05_02_g03, NAND3x1_ASAP7_75t_L, 136.944, 62.370
   c05_02, spare_c05_02_g04, NOR2x1_ASAP7_75t_L, 136.350, 62.100
   c05_02, spare_c05_02_g05, NOR3x1_ASAP7_75t_L, 137.592, 61.560
   c05_02, spare_c05_02_g06, AOI21x1_ASAP7_75t_L, 138.186, 61.560
   c05_02, spare_c05_02_g07, OAI21x1_ASAP7_75t_L, 137.160, 62.100
   c05_02, spare_c05_02_g08, AO22x1_ASAP7_75t_L, 136.458, 62.370
   c05_02, spare_c05_02_g09, OA22x2_ASAP7_75t_L, 137.592, 62.100
   c05_02, spare_c05_02_g10, XOR2x1_ASAP7_75t_L, 136.944, 62.640
   c05_02, spare_c05_02_g11, XNOR2x1_ASAP7_75t_L, 137.106, 61.830
   c05_02, spare_c05_02_g12, MAJx2_ASAP7_75t_L, 136.674, 62.100
   c05_02, spare_c05_02_tie, TIELOx1_ASAP7_75t_L, 136.188, 62.100
   c05_03, spare_c05_03_f0, SDFHx1_ASAP7_75t_L, 138.294, 87.210
   c05_03, spare_c05_03_f1, SDFHx1_ASAP7_75t_L, 138.726, 87.480
   c05_03, spare_c05_03_g00, INVx2_ASAP7_75t_L, 137.160, 86.940
   c05_03, spare_c05_03_g01, BUFx2_ASAP7_75t_L, 136.998, 86.670
   c05_03, spare_c05_03_g02, NAND2x1_ASAP7_75t_L, 136.836, 86.940
   c05_03, spare_c05_03_g03, NAND3x1_ASAP7_75t_L, 137.376, 86.940
   c05_03, spare_c05_03_g04, NOR2x1_ASAP7_75t_L, 136.836, 87.210
   c05_03, spare_c05_03_g05, NOR3x1_ASAP7_75t_L, 136.620, 87.480
   c05_03, spare_c05_03_g06, AOI21x1_ASAP7_75t_L, 135.972, 87.210
   c05_03, spare_c05_03_g07, OAI21x1_ASAP7_75t_L, 136.674, 86.400
   c05_03, spare_c05_03_g08, AO22x1_ASAP7_75t_L, 135.972, 86.670
   c05_03, spare_c05_03_g09, OA22x2_ASAP7_75t_L, 136.296, 86.940
   c05_03, spare_c05_03_g10, XOR2x1_ASAP7_75t_L, 138.726, 86.940
   c05_03, spare_c05_03_g11, XNOR2x1_ASAP7_75t_L, 137.268, 86.670
   c05_03, spare_c05_03_g12, MAJx2_ASAP7_75t_L, 136.890, 87.750
   c05_03, spare_c05_03_tie, TIELOx1_ASAP7_75t_L, 137.214, 87.480
   c05_04, spare_c05_04_f0, SDFHx1_ASAP7_75t_L, 137.538, 112.320
   c05_04, spare_c05_04_f1, SDFHx1_ASAP7_75t_L, 137.430, 112.050
   c05_04, spare_c05_04_g00, INVx2_ASAP7_75t_L, 136.242, 112.050
   c05_04, spare_c05_04_g01, BUFx2_ASAP7_75t_L, 136.242, 111.780
   c05_04, spare_c05_04_g02, NAND2x1_ASAP7_75t_L, 136.566, 112.320
   c05_04, spare_c05_04_g03, NAND3x1_ASAP7_75t_L, 137.106, 111.780
   c05_04, spare_c05_04_g04, NOR2x1_ASAP7_75t_L, 136.674, 112.590
   c05_04, spare_c05_04_g05, NOR3x1_ASAP7_75t_L, 136.674, 112.860
   c05_04, spare_c05_04_g06, AOI21x1_ASAP7_75t_L, 137.700, 111.780
   c05_04, spare_c05_04_g07, OAI21x1_ASAP7_75t_L, 136.242, 112.590
   c05_04, spare_c05_04_g08, AO22x1_ASAP7_75t_L, 136.944, 112.050
   c05_04, spare_c05_04_g09, OA22x2_ASAP7_75t_L, 136.890, 112.320
   c05_04, spare_c05_04_g10, XOR2x1_ASAP7_75t_L, 137.484, 111.510
   c05_04, spare_c05_04_g11, XNOR2x1_ASAP7_75t_L, 137.430, 112.860
   c05_04, spare_c05_04_g12, MAJx2_ASAP7_75t_L, 136.998, 112.590
   c05_04, spare_c05_04_tie, TIELOx1_ASAP7_75t_L, 136.458, 112.050
   c05_05, spare_c05_05_f0, SDFHx1_ASAP7_75t_L, 141.642, 137.430
   c05_05, spare_c05_05_f1, SDFHx1_ASAP7_75t_L, 141.858, 136.620
   c05_05, spare_c05_05_g00, INVx2_ASAP7_75t_L, 142.074, 137.970
   c05_05, spare_c05_05_g01, BUFx2_ASAP7_75t_L, 141.696, 137.160
   c05_05, spare_c05_05_g02, NAND2x1_ASAP7_75t_L, 141.318, 137.160
   c05_05, spare_c05_05_g03, NAND3x1_ASAP7_75t_L, 141.048, 137.430
   c05_05, spare_c05_05_g04, NOR2x1_ASAP7_75t_L, 141.750, 137.970
   c05_05, spare_c05_05_g05, NOR3x1_ASAP7_75t_L, 140.940, 138.240
   c05_05, spare_c05_05_g06, AOI21x1_ASAP7_75t_L, 140.832, 137.160
   c05_05, spare_c05_05_g07, OAI21x1_ASAP7_75t_L, 140.724, 136.890
   c05_05, spare_c05_05_g08, AO22x1_ASAP7_75t_L, 141.210, 136.890
   c05_05, spare_c05_05_g09, OA22x2_ASAP7_75t_L, 140.724, 137.700
   c05_05, spare_c05_05_g10, XOR2x1_ASAP7_75t_L, 141.102, 137.970
   c05_05, spare_c05_05_g11, XNOR2x1_ASAP7_75t_L, 141.750, 136.890
   c05_05, spare_c05_05_g12, MAJx2_ASAP7_75t_L, 141.372, 136.620
   c05_05, spare_c05_05_tie, TIELOx1_ASAP7_75t_L, 140.886, 137.430
   c05_06, spare_c05_06_f0, SDFHx1_ASAP7_75t_L, 141.642, 162.540
   c05_06, spare_c05_06_f1, SDFHx1_ASAP7_75t_L, 141.588, 162.810
   c05_06, spare_c05_06_g00, INVx2_ASAP7_75t_L, 141.588, 163.080
   c05_06, spare_c05_06_g01, BUFx2_ASAP7_75t_L, 141.966, 163.080
   c05_06, spare_c05_06_g02, NAND2x1_ASAP7_75t_L, 141.264, 162.540
   c05_06, spare_c05_06_g03, NAND3x1_ASAP7_75t_L, 142.398, 162.270
   c05_06, spare_c05_06_g04, NOR2x1_ASAP7_75t_L, 141.102, 162.810
   c05_06, spare_c05_06_g05, NOR3x1_ASAP7_75t_L, 141.804, 162.270
   c05_06, spare_c05_06_g06, AOI21x1_ASAP7_75t_L, 140.940, 162.000
   c05_06, spare_c05_06_g07, OAI21x1_ASAP7_75t_L, 140.724, 162.270
   c05_06, spare_c05_06_g08, AO22x1_ASAP7_75t_L, 142.074, 162.000
   c05_06, spare_c05_06_g09, OA22x2_ASAP7_75t_L, 140.724, 162.540
   c05_06, spare_c05_06_g10, XOR2x1_ASAP7_75t_L, 141.426, 162.000
   c05_06, spare_c05_06_g11, XNOR2x1_ASAP7_75t_L, 141.156, 162.270
   c05_06, spare_c05_06_g12, MAJx2_ASAP7_75t_L, 140.724, 163.080
   c05_06, spare_c05_06_tie, TIELOx1_ASAP7_75t_L, 141.804, 163.080
   c06_00, spare_c06_00_f0, SDFHx1_ASAP7_75t_L, 153.036, 10.530
   c06_00, spare_c06_00_f1, SDFHx1_ASAP7_75t_L, 152.388, 12.690
   c06_00, spare_c06_00_g00, INVx2_ASAP7_75t_L, 153.684, 12.420
   c06_00, spare_c06_00_g01, BUFx2_ASAP7_75t_L, 154.116, 12.960
   c06_00, spare_c06_00_g02, NAND2x1_ASAP7_75t_L, 153.630, 11.610
   c06_00, spare_c06_00_g03, NAND3x1_ASAP7_75t_L, 153.360, 12.960
   c06_00, spare_c06_00_g04, NOR2x1_ASAP7_75t_L, 153.792, 10.800
   c06_00, spare_c06_00_g05, NOR3x1_ASAP7_75t_L, 153.684, 13.500
   c06_00, spare_c06_00_g06, AOI21x1_ASAP7_75t_L, 153.360, 10.800
   c06_00, spare_c06_00_g07, OAI21x1_ASAP7_75t_L, 153.792, 13.230
   c06_00, spare_c06_00_g08, AO22x1_ASAP7_75t_L, 153.900, 12.420
   c06_00, spare_c06_00_g09, OA22x2_ASAP7_75t_L, 153.576, 11.880
   c06_00, spare_c06_00_g10, XOR2x1_ASAP7_75t_L, 153.738, 12.690
   c06_00, spare_c06_00_g11, XNOR2x1_ASAP7_75t_L, 152.982, 11.610
   c06_00, spare_c06_00_g12, MAJx2_ASAP7_75t_L, 153.036, 11.880
   c06_00, spare_c06_00_tie, TIELOx1_ASAP7_75t_L, 153.954, 12.960
   c06_01, spare_c06_01_f0, SDFHx1_ASAP7_75t_L, 151.902, 36.990
   c06_01, spare_c06_01_f1, SDFHx1_ASAP7_75t_L, 152.712, 37.260
   c06_01, spare_c06_01_g00, INVx2_ASAP7_75t_L, 151.470, 37.530
   c06_01, spare_c06_01_g01, BUFx2_ASAP7_75t_L, 152.496, 37.800
   c06_01, spare_c06_01_g02, NAND2x1_ASAP7_75t_L, 151.902, 37.800
   c06_01, spare_c06_01_g03, NAND3x1_ASAP7_75t_L, 152.226, 38.070
   c06_01, spare_c06_01_g04, NOR2x1_ASAP7_75t_L, 152.982, 36.450
   c06_01, spare_c06_01_g05, NOR3x1_ASAP7_75t_L, 151.578, 38.070
   c06_01, spare_c06_01_g06, AOI21x1_ASAP7_75t_L, 151.524, 37.260
   c06_01, spare_c06_01_g07, OAI21x1_ASAP7_75t_L, 151.092, 37.260
   c06_01, spare_c06_01_g08, AO22x1_ASAP7_75t_L, 151.956, 37.260
   c06_01, spare_c06_01_g09, OA22x2_ASAP7_75t_L, 152.442, 36.450
   c06_01, spare_c06_01_g10, XOR2x1_ASAP7_75t_L, 152.604, 37.530
   c06_01, spare_c06_01_g11, XNOR2x1_ASAP7_75t_L, 151.848, 37.530
   c06_01, spare_c06_01_g12, MAJx2_ASAP7_75t_L, 152.766, 37.800
   c06_01, spare_c06_01_tie, TIELOx1_ASAP7_75t_L, 151.740, 37.800
   c06_02, spare_c06_02_f0, SDFHx1_ASAP7_75t_L, 163.080, 61.830
   c06_02, spare_c06_02_f1, SDFHx1_ASAP7_75t_L, 163.890, 62.370
   c06_02, spare_c06_02_g00, INVx2_ASAP7_75t_L, 161.028, 62.100
   c06_02, spare_c06_02_g01, BUFx2_ASAP7_75t_L, 161.730, 61.830
   c06_02, spare_c06_02_g02, NAND2x1_ASAP7_75t_L, 161.622, 61.560
   c06_02, spare_c06_02_g03, NAND3x1_ASAP7_75t_L, 162.000, 61.830
   c06_02, spare_c06_02_g04, NOR2x1_ASAP7_75t_L, 162.000, 62.370
   c06_02, spare_c06_02_g05, NOR3x1_ASAP7_75t_L, 162.378, 61.560
   c06_02, spare_c06_02_g06, AOI21x1_ASAP7_75t_L, 160.812, 62.640
   c06_02, spare_c06_02_g07, OAI21x1_ASAP7_75t_L, 160.758, 62.370
   c06_02, spare_c06_02_g08, AO22x1_ASAP7_75t_L, 161.136, 61.560
   c06_02, spare_c06_02_g09, OA22x2_ASAP7_75t_L, 162.162, 62.100
   c06_02, spare_c06_02_g10, XOR2x1_ASAP7_75t_L, 161.514, 62.100
   c06_02, spare_c06_02_g11, XNOR2x1_ASAP7_75t_L, 162.972, 61.560
   c06_02, spare_c06_02_g12, MAJx2_ASAP7_75t_L, 161.946, 62.640
   c06_02, spare_c06_02_tie, TIELOx1_ASAP7_75t_L, 161.568, 61.830
   c06_03, spare_c06_03_f0, SDFHx1_ASAP7_75t_L, 162.432, 87.480
   c06_03, spare_c06_03_f1, SDFHx1_ASAP7_75t_L, 162.702, 87.210
   c06_03, spare_c06_03_g00, INVx2_ASAP7_75t_L, 160.812, 87.480
   c06_03, spare_c06_03_g01, BUFx2_ASAP7_75t_L, 161.460, 86.940
   c06_03, spare_c06_03_g02, NAND2x1_ASAP7_75t_L, 161.028, 87.480
   c06_03, spare_c06_03_g03, NAND3x1_ASAP7_75t_L, 161.136, 86.670
   c06_03, spare_c06_03_g04, NOR2x1_ASAP7_75t_L, 161.730, 86.940
   c06_03, spare_c06_03_g05, NOR3x1_ASAP7_75t_L, 161.946, 87.210
   c06_03, spare_c06_03_g06, AOI21x1_ASAP7_75t_L, 161.946, 86.400
   c06_03, spare_c06_03_g07, OAI21x1_ASAP7_75t_L, 162.918, 85.860
   c06_03, spare_c06_03_g08, AO22x1_ASAP7_75t_L, 161.352, 87.480
   c06_03, spare_c06_03_g09, OA22x2_ASAP7_75t_L, 161.892, 87.480
   c06_03, spare_c06_03_g10, XOR2x1_ASAP7_75t_L, 162.648, 87.750
   c06_03, spare_c06_03_g11, XNOR2x1_ASAP7_75t_L, 161.730, 86.670
   c06_03, spare_c06_03_g12, MAJx2_ASAP7_75t_L, 160.920, 87.750
   c06_03, spare_c06_03_tie, TIELOx1_ASAP7_75t_L, 161.784, 87.210
   c06_04, spare_c06_04_f0, SDFHx1_ASAP7_75t_L, 162.432, 112.050
   c06_04, spare_c06_04_f1, SDFHx1_ASAP7_75t_L, 162.648, 112.320
   c06_04, spare_c06_04_g00, INVx2_ASAP7_75t_L, 161.622, 112.050
   c06_04, spare_c06_04_g01, BUFx2_ASAP7_75t_L, 161.784, 112.320
   c06_04, spare_c06_04_g02, NAND2x1_ASAP7_75t_L, 161.298, 112.320
   c06_04, spare_c06_04_g03, NAND3x1_ASAP7_75t_L, 162.108, 111.510
   c06_04, spare_c06_04_g04, NOR2x1_ASAP7_75t_L, 161.244, 111.780
   c06_04, spare_c06_04_g05, NOR3x1_ASAP7_75t_L, 161.838, 112.050
   c06_04, spare_c06_04_g06, AOI21x1_ASAP7_75t_L, 161.460, 111.240
   c06_04, spare_c06_04_g07, OAI21x1_ASAP7_75t_L, 161.568, 111.780
   c06_04, spare_c06_04_g08, AO22x1_ASAP7_75t_L, 160.812, 112.320
   c06_04, spare_c06_04_g09, OA22x2_ASAP7_75t_L, 162.108, 112.320
   c06_04, spare_c06_04_g10, XOR2x1_ASAP7_75t_L, 162.270, 111.240
   c06_04, spare_c06_04_g11, XNOR2x1_ASAP7_75t_L, 162.432, 112.590
   c06_04, spare_c06_04_g12, MAJx2_ASAP7_75t_L, 161.622, 112.590
   c06_04, spare_c06_04_tie, TIELOx1_ASAP7_75t_L, 161.622, 112.320
   c06_05, spare_c06_05_f0, SDFHx1_ASAP7_75t_L, 153.036, 139.050
   c06_05, spare_c06_05_f1, SDFHx1_ASAP7_75t_L, 153.036, 137.160
   c06_05, spare_c06_05_g00, INVx2_ASAP7_75t_L, 153.900, 137.700
   c06_05, spare_c06_05_g01, BUFx2_ASAP7_75t_L, 153.198, 137.970
   c06_05, spare_c06_05_g02, NAND2x1_ASAP7_75t_L, 154.008, 136.620
   c06_05, spare_c06_05_g03, NAND3x1_ASAP7_75t_L, 153.522, 135.810
   c06_05, spare_c06_05_g04, NOR2x1_ASAP7_75t_L, 154.062, 138.240
   c06_05, spare_c06_05_g05, NOR3x1_ASAP7_75t_L, 153.306, 138.240
   c06_05, spare_c06_05_g06, AOI21x1_ASAP7_75t_L, 153.468, 136.080
   c06_05, spare_c06_05_g07, OAI21x1_ASAP7_75t_L, 153.954, 137.970
   c06_05, spare_c06_05_g08, AO22x1_ASAP7_75t_L, 153.306, 136.890
   c06_05, spare_c06_05_g09, OA22x2_ASAP7_75t_L, 153.792, 136.890
   c06_05, spare_c06_05_g10, XOR2x1_ASAP7_75t_L, 153.684, 136.350
   c06_05, spare_c06_05_g11, XNOR2x1_ASAP7_75t_L, 153.360, 136.620
   c06_05, spare_c06_05_g12, MAJx2_ASAP7_75t_L, 153.468, 137.970
   c06_05, spare_c06_05_tie, TIELOx1_ASAP7_75t_L, 153.576, 137.700
   c06_06, spare_c06_06_f0, SDFHx1_ASAP7_75t_L, 153.036, 160.920
   c06_06, spare_c06_06_f1, SDFHx1_ASAP7_75t_L, 153.036, 161.730
   c06_06, spare_c06_06_g00, INVx2_ASAP7_75t_L, 153.036, 162.000
   c06_06, spare_c06_06_g01, BUFx2_ASAP7_75t_L, 153.792, 162.810
   c06_06, spare_c06_06_g02, NAND2x1_ASAP7_75t_L, 153.468, 162.810
   c06_06, spare_c06_06_g03, NAND3x1_ASAP7_75t_L, 153.468, 162.270
   c06_06, spare_c06_06_g04, NOR2x1_ASAP7_75t_L, 153.252, 161.190
   c06_06, spare_c06_06_g05, NOR3x1_ASAP7_75t_L, 153.630, 161.460
   c06_06, spare_c06_06_g06, AOI21x1_ASAP7_75t_L, 153.198, 161.460
   c06_06, spare_c06_06_g07, OAI21x1_ASAP7_75t_L, 153.252, 162.000
   c06_06, spare_c06_06_g08, AO22x1_ASAP7_75t_L, 152.982, 162.810
   c06_06, spare_c06_06_g09, OA22x2_ASAP7_75t_L, 153.846, 162.000
   c06_06, spare_c06_06_g10, XOR2x1_ASAP7_75t_L, 153.144, 162.540
   c06_06, spare_c06_06_g11, XNOR2x1_ASAP7_75t_L, 153.576, 161.190
   c06_06, spare_c06_06_g12, MAJx2_ASAP7_75t_L, 152.982, 162.270
   c06_06, spare_c06_06_tie, TIELOx1_ASAP7_75t_L, 153.684, 162.000
   c07_00, spare_c07_00_f0, SDFHx1_ASAP7_75t_L, 187.056, 12.150
   c07_00, spare_c07_00_f1, SDFHx1_ASAP7_75t_L, 186.948, 12.420
   c07_00, spare_c07_00_g00, INVx2_ASAP7_75t_L, 186.408, 12.150
   c07_00, spare_c07_00_g01, BUFx2_ASAP7_75t_L, 186.570, 11.610
   c07_00, spare_c07_00_g02, NAND2x1_ASAP7_75t_L, 186.624, 12.150
   c07_00, spare_c07_00_g03, NAND3x1_ASAP7_75t_L, 186.840, 12.690
   c07_00, spare_c07_00_g04, NOR2x1_ASAP7_75t_L, 187.866, 11.880
   c07_00, spare_c07_00_g05, NOR3x1_ASAP7_75t_L, 187.434, 12.690
   c07_00, spare_c07_00_g06, AOI21x1_ASAP7_75t_L, 186.786, 11.880
   c07_00, spare_c07_00_g07, OAI21x1_ASAP7_75t_L, 185.868, 12.150
   c07_00, spare_c07_00_g08, AO22x1_ASAP7_75t_L, 185.976, 11.880
   c07_00, spare_c07_00_g09, OA22x2_ASAP7_75t_L, 186.408, 12.420
   c07_00, spare_c07_00_g10, XOR2x1_ASAP7_75t_L, 187.218, 11.880
   c07_00, spare_c07_00_g11, XNOR2x1_ASAP7_75t_L, 187.218, 11.610
   c07_00, spare_c07_00_g12, MAJx2_ASAP7_75t_L, 186.084, 11.610
   c07_00, spare_c07_00_tie, TIELOx1_ASAP7_75t_L, 186.840, 11.610
   c07_01, spare_c07_01_f0, SDFHx1_ASAP7_75t_L, 188.568, 37.530
   c07_01, spare_c07_01_f1, SDFHx1_ASAP7_75t_L, 189.324, 37.800
   c07_01, spare_c07_01_g00, INVx2_ASAP7_75t_L, 187.758, 37.530
   c07_01, spare_c07_01_g01, BUFx2_ASAP7_75t_L, 187.326, 37.260
   c07_01, spare_c07_01_g02, NAND2x1_ASAP7_75t_L, 186.678, 37.260
   c07_01, spare_c07_01_g03, NAND3x1_ASAP7_75t_L, 187.596, 36.720
   c07_01, spare_c07_01_g04, NOR2x1_ASAP7_75t_L, 187.434, 37.530
   c07_01, spare_c07_01_g05, NOR3x1_ASAP7_75t_L, 186.354, 36.990
   c07_01, spare_c07_01_g06, AOI21x1_ASAP7_75t_L, 185.922, 36.990
   c07_01, spare_c07_01_g07, OAI21x1_ASAP7_75t_L, 186.948, 36.990
   c07_01, spare_c07_01_g08, AO22x1_ASAP7_75t_L, 187.110, 36.720
   c07_01, spare_c07_01_g09, OA22x2_ASAP7_75t_L, 188.244, 37.260
   c07_01, spare_c07_01_g10, XOR2x1_ASAP7_75t_L, 187.596, 37.260
   c07_01, spare_c07_01_g11, XNOR2x1_ASAP7_75t_L, 188.784, 37.260
   c07_01, spare_c07_01_g12, MAJx2_ASAP7_75t_L, 186.462, 37.530
   c07_01, spare_c07_01_tie, TIELOx1_ASAP7_75t_L, 187.866, 37.800
   c07_02, spare_c07_02_f0, SDFHx1_ASAP7_75t_L, 186.192, 62.640
   c07_02, spare_c07_02_f1, SDFHx1_ASAP7_75t_L, 186.516, 61.830
   c07_02, spare_c07_02_g00, INVx2_ASAP7_75t_L, 185.976, 62.370
   c07_02, spare_c07_02_g01, BUFx2_ASAP7_75t_L, 185.976, 62.100
   c07_02, spare_c07_02_g02, NAND2x1_ASAP7_75t_L, 186.732, 62.100
   c07_02, spare_c07_02_g03, NAND3x1_ASAP7_75t_L, 186.624, 61.560
   c07_02, spare_c07_02_g04, NOR2x1_ASAP7_75t_L, 186.192, 62.370
   c07_02, spare_c07_02_g05, NOR3x1_ASAP7_75t_L, 186.624, 60.750
   c07_02, spare_c07_02_g06, AOI21x1_ASAP7_75t_L, 186.462, 61.020
   c07_02, spare_c07_02_g07, OAI21x1_ASAP7_75t_L, 185.922, 61.830
   c07_02, spare_c07_02_g08, AO22x1_ASAP7_75t_L, 185.706, 62.640
   c07_02, spare_c07_02_g09, OA22x2_ASAP7_75t_L, 188.190, 62.640
   c07_02, spare_c07_02_g10, XOR2x1_ASAP7_75t_L, 186.678, 62.370
   c07_02, spare_c07_02_g11, XNOR2x1_ASAP7_75t_L, 187.542, 62.640
   c07_02, spare_c07_02_g12, MAJx2_ASAP7_75t_L, 186.246, 62.100
   c07_02, spare_c07_02_tie, TIELOx1_ASAP7_75t_L, 186.516, 62.370
   c07_03, spare_c07_03_f0, SDFHx1_ASAP7_75t_L, 187.704, 87.210
   c07_03, spare_c07_03_f1, SDFHx1_ASAP7_75t_L, 187.920, 87.480
   c07_03, spare_c07_03_g00, INVx2_ASAP7_75t_L, 186.138, 86.940
   c07_03, spare_c07_03_g01, BUFx2_ASAP7_75t_L, 185.706, 86.940
   c07_03, spare_c07_03_g02, NAND2x1_ASAP7_75t_L, 186.354, 86.940
   c07_03, spare_c07_03_g03, NAND3x1_ASAP7_75t_L, 187.164, 86.940
   c07_03, spare_c07_03_g04, NOR2x1_ASAP7_75t_L, 186.408, 86.670
   c07_03, spare_c07_03_g05, NOR3x1_ASAP7_75t_L, 187.218, 86.670
   c07_03, spare_c07_03_g06, AOI21x1_ASAP7_75t_L, 185.976, 86.670
   c07_03, spare_c07_03_g07, OAI21x1_ASAP7_75t_L, 186.192, 87.210
   c07_03, spare_c07_03_g08, AO22x1_ASAP7_75t_L, 186.732, 86.670
   c07_03, spare_c07_03_g09, OA22x2_ASAP7_75t_L, 186.732, 87.480
   c07_03, spare_c07_03_g10, XOR2x1_ASAP7_75t_L, 187.056, 87.210
   c07_03, spare_c07_03_g11, XNOR2x1_ASAP7_75t_L, 187.488, 87.750
   c07_03, spare_c07_03_g12, MAJx2_ASAP7_75t_L, 186.678, 86.940
   c07_03, spare_c07_03_tie, TIELOx1_ASAP7_75t_L, 185.976, 86.940
   c07_04, spare_c07_04_f0, SDFHx1_ASAP7_75t_L, 186.732, 112.050
   c07_04, spare_c07_04_f1, SDFHx1_ASAP7_75t_L, 187.542, 112.320
   c07_04, spare_c07_04_g00, INVx2_ASAP7_75t_L, 186.624, 112.320
   c07_04, spare_c07_04_g01, BUFx2_ASAP7_75t_L, 186.354, 112.320
   c07_04, spare_c07_04_g02, NAND2x1_ASAP7_75t_L, 186.462, 112.590
   c07_04, spare_c07_04_g03, NAND3x1_ASAP7_75t_L, 187.650, 111.510
   c07_04, spare_c07_04_g04, NOR2x1_ASAP7_75t_L, 186.516, 111.510
   c07_04, spare_c07_04_g05, NOR3x1_ASAP7_75t_L, 186.408, 112.860
   c07_04, spare_c07_04_g06, AOI21x1_ASAP7_75t_L, 185.976, 112.860
   c07_04, spare_c07_04_g07, OAI21x1_ASAP7_75t_L, 186.894, 111.510
   c07_04, spare_c07_04_g08, AO22x1_ASAP7_75t_L, 188.136, 112.050
   c07_04, spare_c07_04_g09, OA22x2_ASAP7_75t_L, 186.840, 112.320
   c07_04, spare_c07_04_g10, XOR2x1_ASAP7_75t_L, 188.244, 112.590
   c07_04, spare_c07_04_g11, XNOR2x1_ASAP7_75t_L, 187.596, 112.590
   c07_04, spare_c07_04_g12, MAJx2_ASAP7_75t_L, 186.948, 112.590
   c07_04, spare_c07_04_tie, TIELOx1_ASAP7_75t_L, 186.786, 112.590
   c07_05, spare_c07_05_f0, SDFHx1_ASAP7_75t_L, 187.434, 137.700
   c07_05, spare_c07_05_f1, SDFHx1_ASAP7_75t_L, 187.974, 137.430
   c07_05, spare_c07_05_g00, INVx2_ASAP7_75t_L, 186.030, 137.700
   c07_05, spare_c07_05_g01, BUFx2_ASAP7_75t_L, 186.030, 137.160
   c07_05, spare_c07_05_g02, NAND2x1_ASAP7_75t_L, 185.976, 137.430
   c07_05, spare_c07_05_g03, NAND3x1_ASAP7_75t_L, 187.002, 136.620
   c07_05, spare_c07_05_g04, NOR2x1_ASAP7_75t_L, 186.840, 137.160
   c07_05, spare_c07_05_g05, NOR3x1_ASAP7_75t_L, 187.218, 136.350
   c07_05, spare_c07_05_g06, AOI21x1_ASAP7_75t_L, 186.786, 136.890
   c07_05, spare_c07_05_g07, OAI21x1_ASAP7_75t_L, 188.028, 136.890
   c07_05, spare_c07_05_g08, AO22x1_ASAP7_75t_L, 186.300, 137.700
   c07_05, spare_c07_05_g09, OA22x2_ASAP7_75t_L, 185.814, 137.970
   c07_05, spare_c07_05_g10, XOR2x1_ASAP7_75t_L, 186.786, 137.700
   c07_05, spare_c07_05_g11, XNOR2x1_ASAP7_75t_L, 186.732, 137.430
   c07_05, spare_c07_05_g12, MAJx2_ASAP7_75t_L, 187.380, 136.890
   c07_05, spare_c07_05_tie, TIELOx1_ASAP7_75t_L, 186.354, 137.430
   c07_06, spare_c07_06_f0, SDFHx1_ASAP7_75t_L, 183.762, 148.500
   c07_06, spare_c07_06_f1, SDFHx1_ASAP7_75t_L, 185.976, 148.230
   c07_06, spare_c07_06_g00, INVx2_ASAP7_75t_L, 186.462, 162.000
   c07_06, spare_c07_06_g01, BUFx2_ASAP7_75t_L, 186.354, 158.760
   c07_06, spare_c07_06_g02, NAND2x1_ASAP7_75t_L, 186.084, 162.000
   c07_06, spare_c07_06_g03, NAND3x1_ASAP7_75t_L, 186.894, 162.540
   c07_06, spare_c07_06_g04, NOR2x1_ASAP7_75t_L, 185.922, 161.730
   c07_06, spare_c07_06_g05, NOR3x1_ASAP7_75t_L, 187.002, 161.730
   c07_06, spare_c07_06_g06, AOI21x1_ASAP7_75t_L, 185.490, 161.730
   c07_06, spare_c07_06_g07, OAI21x1_ASAP7_75t_L, 186.300, 161.730
   c07_06, spare_c07_06_g08, AO22x1_ASAP7_75t_L, 185.868, 162.270
   c07_06, spare_c07_06_g09, OA22x2_ASAP7_75t_L, 186.354, 162.540
   c07_06, spare_c07_06_g10, XOR2x1_ASAP7_75t_L, 186.786, 162.270
   c07_06, spare_c07_06_g11, XNOR2x1_ASAP7_75t_L, 186.678, 162.000
   c07_06, spare_c07_06_g12, MAJx2_ASAP7_75t_L, 187.380, 162.000
   c07_06, spare_c07_06_tie, TIELOx1_ASAP7_75t_L, 186.462, 161.190
   c08_00, spare_c08_00_f0, SDFHx1_ASAP7_75t_L, 222.912, 11.880
   c08_00, spare_c08_00_f1, SDFHx1_ASAP7_75t_L, 222.912, 11.610
   c08_00, spare_c08_00_g00, INVx2_ASAP7_75t_L, 203.148, 12.150
   c08_00, spare_c08_00_g01, BUFx2_ASAP7_75t_L, 201.960, 11.610
   c08_00, spare_c08_00_g02, NAND2x1_ASAP7_75t_L, 202.122, 11.880
   c08_00, spare_c08_00_g03, NAND3x1_ASAP7_75t_L, 203.202, 11.610
   c08_00, spare_c08_00_g04, NOR2x1_ASAP7_75t_L, 201.798, 11.880
   c08_00, spare_c08_00_g05, NOR3x1_ASAP7_75t_L, 202.446, 13.230
   c08_00, spare_c08_00_g06, AOI21x1_ASAP7_75t_L, 203.202, 13.230
   c08_00, spare_c08_00_g07, OAI21x1_ASAP7_75t_L, 202.986, 12.690
   c08_00, spare_c08_00_g08, AO22x1_ASAP7_75t_L, 202.824, 11.880
   c08_00, spare_c08_00_g09, OA22x2_ASAP7_75t_L, 203.094, 12.960
   c08_00, spare_c08_00_g10, XOR2x1_ASAP7_75t_L, 202.014, 11.340
   c08_00, spare_c08_00_g11, XNOR2x1_ASAP7_75t_L, 202.932, 12.420
   c08_00, spare_c08_00_g12, MAJx2_ASAP7_75t_L, 202.230, 11.070
   c08_00, spare_c08_00_tie, TIELOx1_ASAP7_75t_L, 203.040, 13.230
   c08_01, spare_c08_01_f0, SDFHx1_ASAP7_75t_L, 222.912, 37.530
   c08_01, spare_c08_01_f1, SDFHx1_ASAP7_75t_L, 222.912, 36.990
   c08_01, spare_c08_01_g00, INVx2_ASAP7_75t_L, 202.770, 36.180
   c08_01, spare_c08_01_g01, BUFx2_ASAP7_75t_L, 203.364, 36.720
   c08_01, spare_c08_01_g02, NAND2x1_ASAP7_75t_L, 203.472, 37.800
   c08_01, spare_c08_01_g03, NAND3x1_ASAP7_75t_L, 203.202, 35.910
   c08_01, spare_c08_01_g04, NOR2x1_ASAP7_75t_L, 203.040, 36.720
   c08_01, spare_c08_01_g05, NOR3x1_ASAP7_75t_L, 203.148, 38.340
   c08_01, spare_c08_01_g06, AOI21x1_ASAP7_75t_L, 203.364, 37.530
   c08_01, spare_c08_01_g07, OAI21x1_ASAP7_75t_L, 202.878, 36.450
   c08_01, spare_c08_01_g08, AO22x1_ASAP7_75t_L, 203.148, 37.260
   c08_01, spare_c08_01_g09, OA22x2_ASAP7_75t_L, 203.040, 38.070
   c08_01, spare_c08_01_g10, XOR2x1_ASAP7_75t_L, 203.148, 36.180
   c08_01, spare_c08_01_g11, XNOR2x1_ASAP7_75t_L, 203.148, 36.990
   c08_01, spare_c08_01_g12, MAJx2_ASAP7_75t_L, 203.310, 36.450
   c08_01, spare_c08_01_tie, TIELOx1_ASAP7_75t_L, 202.986, 36.180
   c08_02, spare_c08_02_f0, SDFHx1_ASAP7_75t_L, 212.868, 62.640
   c08_02, spare_c08_02_f1, SDFHx1_ASAP7_75t_L, 212.868, 62.370
   c08_02, spare_c08_02_g00, INVx2_ASAP7_75t_L, 211.734, 62.370
   c08_02, spare_c08_02_g01, BUFx2_ASAP7_75t_L, 212.436, 62.100
   c08_02, spare_c08_02_g02, NAND2x1_ASAP7_75t_L, 211.248, 62.100
   c08_02, spare_c08_02_g03, NAND3x1_ASAP7_75t_L, 212.706, 61.830
   c08_02, spare_c08_02_g04, NOR2x1_ASAP7_75t_L, 210.924, 62.100
   c08_02, spare_c08_02_g05, NOR3x1_ASAP7_75t_L, 211.194, 61.830
   c08_02, spare_c08_02_g06, AOI21x1_ASAP7_75t_L, 211.572, 62.100
   c08_02, spare_c08_02_g07, OAI21x1_ASAP7_75t_L, 212.004, 62.100
   c08_02, spare_c08_02_g08, AO22x1_ASAP7_75t_L, 211.140, 62.370
   c08_02, spare_c08_02_g09, OA22x2_ASAP7_75t_L, 212.220, 62.640
   c08_02, spare_c08_02_g10, XOR2x1_ASAP7_75t_L, 212.058, 61.830
   c08_02, spare_c08_02_g11, XNOR2x1_ASAP7_75t_L, 211.950, 62.370
   c08_02, spare_c08_02_g12, MAJx2_ASAP7_75t_L, 211.410, 62.640
   c08_02, spare_c08_02_tie, TIELOx1_ASAP7_75t_L, 211.248, 62.640
   c08_03, spare_c08_03_f0, SDFHx1_ASAP7_75t_L, 213.624, 83.700
   c08_03, spare_c08_03_f1, SDFHx1_ASAP7_75t_L, 213.570, 83.970
   c08_03, spare_c08_03_g00, INVx2_ASAP7_75t_L, 210.654, 83.970
   c08_03, spare_c08_03_g01, BUFx2_ASAP7_75t_L, 211.086, 83.970
   c08_03, spare_c08_03_g02, NAND2x1_ASAP7_75t_L, 211.410, 83.970
   c08_03, spare_c08_03_g03, NAND3x1_ASAP7_75t_L, 212.274, 83.700
   c08_03, spare_c08_03_g04, NOR2x1_ASAP7_75t_L, 210.924, 83.700
   c08_03, spare_c08_03_g05, NOR3x1_ASAP7_75t_L, 212.868, 83.430
   c08_03, spare_c08_03_g06, AOI21x1_ASAP7_75t_L, 211.302, 84.240
   c08_03, spare_c08_03_g07, OAI21x1_ASAP7_75t_L, 210.600, 84.240
   c08_03, spare_c08_03_g08, AO22x1_ASAP7_75t_L, 211.734, 84.240
   c08_03, spare_c08_03_g09, OA22x2_ASAP7_75t_L, 211.734, 83.970
   c08_03, spare_c08_03_g10, XOR2x1_ASAP7_75t_L, 212.544, 83.970
   c08_03, spare_c08_03_g11, XNOR2x1_ASAP7_75t_L, 212.976, 83.700
   c08_03, spare_c08_03_g12, MAJx2_ASAP7_75t_L, 211.788, 83.700
   c08_03, spare_c08_03_tie, TIELOx1_ASAP7_75t_L, 210.762, 83.700
   c09_00, spare_c09_00_f0, SDFHx1_ASAP7_75t_L, 234.792, 11.880
   c09_00, spare_c09_00_f1, SDFHx1_ASAP7_75t_L, 233.982, 12.150
   c09_00, spare_c09_00_g00, INVx2_ASAP7_75t_L, 235.764, 12.150
   c09_00, spare_c09_00_g01, BUFx2_ASAP7_75t_L, 235.602, 11.610
   c09_00, spare_c09_00_g02, NAND2x1_ASAP7_75t_L, 235.440, 12.150
   c09_00, spare_c09_00_g03, NAND3x1_ASAP7_75t_L, 235.980, 12.150
   c09_00, spare_c09_00_g04, NOR2x1_ASAP7_75t_L, 235.656, 12.690
   c09_00, spare_c09_00_g05, NOR3x1_ASAP7_75t_L, 236.034, 11.340
   c09_00, spare_c09_00_g06, AOI21x1_ASAP7_75t_L, 235.926, 11.610
   c09_00, spare_c09_00_g07, OAI21x1_ASAP7_75t_L, 234.684, 12.690
   c09_00, spare_c09_00_g08, AO22x1_ASAP7_75t_L, 236.034, 12.960
   c09_00, spare_c09_00_g09, OA22x2_ASAP7_75t_L, 236.088, 12.420
   c09_00, spare_c09_00_g10, XOR2x1_ASAP7_75t_L, 235.440, 12.420
   c09_00, spare_c09_00_g11, XNOR2x1_ASAP7_75t_L, 236.088, 12.690
   c09_00, spare_c09_00_g12, MAJx2_ASAP7_75t_L, 235.548, 11.340
   c09_00, spare_c09_00_tie, TIELOx1_ASAP7_75t_L, 235.386, 12.690
   c09_01, spare_c09_01_f0, SDFHx1_ASAP7_75t_L, 235.224, 37.530
   c09_01, spare_c09_01_f1, SDFHx1_ASAP7_75t_L, 235.224, 37.800
   c09_01, spare_c09_01_g00, INVx2_ASAP7_75t_L, 235.332, 37.260
   c09_01, spare_c09_01_g01, BUFx2_ASAP7_75t_L, 234.792, 36.990
   c09_01, spare_c09_01_g02, NAND2x1_ASAP7_75t_L, 235.008, 37.260
   c09_01, spare_c09_01_g03, NAND3x1_ASAP7_75t_L, 235.224, 36.450
   c09_01, spare_c09_01_g04, NOR2x1_ASAP7_75t_L, 235.062, 36.990
   c09_01, spare_c09_01_g05, NOR3x1_ASAP7_75t_L, 235.116, 38.070
   c09_01, spare_c09_01_g06, AOI21x1_ASAP7_75t_L, 235.170, 36.720
   c09_01, spare_c09_01_g07, OAI21x1_ASAP7_75t_L, 235.602, 36.720
   c09_01, spare_c09_01_g08, AO22x1_ASAP7_75t_L, 235.548, 37.260
   c09_01, spare_c09_01_g09, OA22x2_ASAP7_75t_L, 236.034, 36.720
   c09_01, spare_c09_01_g10, XOR2x1_ASAP7_75t_L, 235.926, 36.450
   c09_01, spare_c09_01_g11, XNOR2x1_ASAP7_75t_L, 235.926, 38.070
   c09_01, spare_c09_01_g12, MAJx2_ASAP7_75t_L, 235.872, 36.990
   c09_01, spare_c09_01_tie, TIELOx1_ASAP7_75t_L, 235.386, 36.990
   c09_02, spare_c09_02_f0, SDFHx1_ASAP7_75t_L, 238.248, 61.560
   c09_02, spare_c09_02_f1, SDFHx1_ASAP7_75t_L, 238.302, 61.830
   c09_02, spare_c09_02_g00, INVx2_ASAP7_75t_L, 236.520, 62.370
   c09_02, spare_c09_02_g01, BUFx2_ASAP7_75t_L, 237.006, 62.640
   c09_02, spare_c09_02_g02, NAND2x1_ASAP7_75t_L, 236.790, 62.100
   c09_02, spare_c09_02_g03, NAND3x1_ASAP7_75t_L, 237.600, 62.370
   c09_02, spare_c09_02_g04, NOR2x1_ASAP7_75t_L, 236.736, 62.370
   c09_02, spare_c09_02_g05, NOR3x1_ASAP7_75t_L, 236.736, 61.830
   c09_02, spare_c09_02_g06, AOI21x1_ASAP7_75t_L, 236.250, 61.560
   c09_02, spare_c09_02_g07, OAI21x1_ASAP7_75t_L, 237.168, 62.370
   c09_02, spare_c09_02_g08, AO22x1_ASAP7_75t_L, 236.250, 61.830
   c09_02, spare_c09_02_g09, OA22x2_ASAP7_75t_L, 237.330, 61.830
   c09_02, spare_c09_02_g10, XOR2x1_ASAP7_75t_L, 237.384, 62.640
   c09_02, spare_c09_02_g11, XNOR2x1_ASAP7_75t_L, 238.086, 62.640
   c09_02, spare_c09_02_g12, MAJx2_ASAP7_75t_L, 236.358, 62.640
   c09_02, spare_c09_02_tie, TIELOx1_ASAP7_75t_L, 236.844, 62.640
   c09_03, spare_c09_03_f0, SDFHx1_ASAP7_75t_L, 237.870, 84.510
   c09_03, spare_c09_03_f1, SDFHx1_ASAP7_75t_L, 237.870, 84.780
   c09_03, spare_c09_03_g00, INVx2_ASAP7_75t_L, 236.034, 84.780
   c09_03, spare_c09_03_g01, BUFx2_ASAP7_75t_L, 237.060, 83.970
   c09_03, spare_c09_03_g02, NAND2x1_ASAP7_75t_L, 236.412, 84.780
   c09_03, spare_c09_03_g03, NAND3x1_ASAP7_75t_L, 237.654, 84.240
   c09_03, spare_c09_03_g04, NOR2x1_ASAP7_75t_L, 236.736, 84.780
   c09_03, spare_c09_03_g05, NOR3x1_ASAP7_75t_L, 237.222, 84.780
   c09_03, spare_c09_03_g06, AOI21x1_ASAP7_75t_L, 237.222, 84.240
   c09_03, spare_c09_03_g07, OAI21x1_ASAP7_75t_L, 236.790, 84.240
   c09_03, spare_c09_03_g08, AO22x1_ASAP7_75t_L, 235.980, 84.510
   c09_03, spare_c09_03_g09, OA22x2_ASAP7_75t_L, 236.628, 84.510
   c09_03, spare_c09_03_g10, XOR2x1_ASAP7_75t_L, 237.222, 84.510
   c09_03, spare_c09_03_g11, XNOR2x1_ASAP7_75t_L, 237.384, 83.970
   c09_03, spare_c09_03_g12, MAJx2_ASAP7_75t_L, 236.250, 84.240
   c09_03, spare_c09_03_tie, TIELOx1_ASAP7_75t_L, 236.250, 84.780
   c10_00, spare_c10_00_f0, SDFHx1_ASAP7_75t_L, 273.726, 12.960
   c10_00, spare_c10_00_f1, SDFHx1_ASAP7_75t_L, 273.618, 12.420
   c10_00, spare_c10_00_g00, INVx2_ASAP7_75t_L, 273.456, 12.690
   c10_00, spare_c10_00_g01, BUFx2_ASAP7_75t_L, 273.078, 12.690
   c10_00, spare_c10_00_g02, NAND2x1_ASAP7_75t_L, 273.132, 11.610
   c10_00, spare_c10_00_g03, NAND3x1_ASAP7_75t_L, 273.672, 12.690
   c10_00, spare_c10_00_g04, NOR2x1_ASAP7_75t_L, 273.294, 12.420
   c10_00, spare_c10_00_g05, NOR3x1_ASAP7_75t_L, 273.132, 12.960
   c10_00, spare_c10_00_g06, AOI21x1_ASAP7_75t_L, 272.700, 12.960
   c10_00, spare_c10_00_g07, OAI21x1_ASAP7_75t_L, 272.970, 12.150
   c10_00, spare_c10_00_g08, AO22x1_ASAP7_75t_L, 272.646, 11.610
   c10_00, spare_c10_00_g09, OA22x2_ASAP7_75t_L, 273.618, 11.610
   c10_00, spare_c10_00_g10, XOR2x1_ASAP7_75t_L, 272.646, 11.880
   c10_00, spare_c10_00_g11, XNOR2x1_ASAP7_75t_L, 273.294, 11.880
   c10_00, spare_c10_00_g12, MAJx2_ASAP7_75t_L, 272.646, 12.420
   c10_00, spare_c10_00_tie, TIELOx1_ASAP7_75t_L, 273.132, 12.420
   c10_01, spare_c10_01_f0, SDFHx1_ASAP7_75t_L, 265.572, 45.900
   c10_01, spare_c10_01_f1, SDFHx1_ASAP7_75t_L, 266.382, 46.170
   c10_01, spare_c10_01_g00, INVx2_ASAP7_75t_L, 261.738, 45.630
   c10_01, spare_c10_01_g01, BUFx2_ASAP7_75t_L, 260.820, 45.630
   c10_01, spare_c10_01_g02, NAND2x1_ASAP7_75t_L, 261.414, 45.630
   c10_01, spare_c10_01_g03, NAND3x1_ASAP7_75t_L, 262.116, 45.360
   c10_01, spare_c10_01_g04, NOR2x1_ASAP7_75t_L, 261.090, 45.630
   c10_01, spare_c10_01_g05, NOR3x1_ASAP7_75t_L, 262.764, 46.170
   c10_01, spare_c10_01_g06, AOI21x1_ASAP7_75t_L, 261.684, 46.170
   c10_01, spare_c10_01_g07, OAI21x1_ASAP7_75t_L, 259.902, 45.360
   c10_01, spare_c10_01_g08, AO22x1_ASAP7_75t_L, 260.334, 45.900
   c10_01, spare_c10_01_g09, OA22x2_ASAP7_75t_L, 261.630, 45.900
   c10_01, spare_c10_01_g10, XOR2x1_ASAP7_75t_L, 263.466, 46.170
   c10_01, spare_c10_01_g11, XNOR2x1_ASAP7_75t_L, 262.116, 45.630
   c10_01, spare_c10_01_g12, MAJx2_ASAP7_75t_L, 261.306, 45.360
   c10_01, spare_c10_01_tie, TIELOx1_ASAP7_75t_L, 261.954, 45.630
   c10_02, spare_c10_02_f0, SDFHx1_ASAP7_75t_L, 267.840, 61.290
   c10_02, spare_c10_02_f1, SDFHx1_ASAP7_75t_L, 266.490, 61.290
   c10_02, spare_c10_02_g00, INVx2_ASAP7_75t_L, 261.468, 62.100
   c10_02, spare_c10_02_g01, BUFx2_ASAP7_75t_L, 261.576, 61.830
   c10_02, spare_c10_02_g02, NAND2x1_ASAP7_75t_L, 261.846, 61.830
   c10_02, spare_c10_02_g03, NAND3x1_ASAP7_75t_L, 263.412, 61.830
   c10_02, spare_c10_02_g04, NOR2x1_ASAP7_75t_L, 261.360, 62.370
   c10_02, spare_c10_02_g05, NOR3x1_ASAP7_75t_L, 263.358, 61.290
   c10_02, spare_c10_02_g06, AOI21x1_ASAP7_75t_L, 262.116, 61.560
   c10_02, spare_c10_02_g07, OAI21x1_ASAP7_75t_L, 261.684, 62.370
   c10_02, spare_c10_02_g08, AO22x1_ASAP7_75t_L, 261.630, 61.560
   c10_02, spare_c10_02_g09, OA22x2_ASAP7_75t_L, 261.576, 61.290
   c10_02, spare_c10_02_g10, XOR2x1_ASAP7_75t_L, 262.170, 61.830
   c10_02, spare_c10_02_g11, XNOR2x1_ASAP7_75t_L, 263.520, 61.560
   c10_02, spare_c10_02_g12, MAJx2_ASAP7_75t_L, 261.684, 62.100
   c10_02, spare_c10_02_tie, TIELOx1_ASAP7_75t_L, 261.414, 61.830
   c10_03, spare_c10_03_f0, SDFHx1_ASAP7_75t_L, 283.176, 84.240
   c10_03, spare_c10_03_f1, SDFHx1_ASAP7_75t_L, 277.020, 84.240
   c10_03, spare_c10_03_g00, INVx2_ASAP7_75t_L, 261.144, 84.510
   c10_03, spare_c10_03_g01, BUFx2_ASAP7_75t_L, 262.386, 84.240
   c10_03, spare_c10_03_g02, NAND2x1_ASAP7_75t_L, 261.468, 84.240
   c10_03, spare_c10_03_g03, NAND3x1_ASAP7_75t_L, 261.738, 83.700
   c10_03, spare_c10_03_g04, NOR2x1_ASAP7_75t_L, 261.360, 84.510
   c10_03, spare_c10_03_g05, NOR3x1_ASAP7_75t_L, 261.792, 84.240
   c10_03, spare_c10_03_g06, AOI21x1_ASAP7_75t_L, 261.036, 84.240
   c10_03, spare_c10_03_g07, OAI21x1_ASAP7_75t_L, 261.792, 83.970
   c10_03, spare_c10_03_g08, AO22x1_ASAP7_75t_L, 260.550, 84.240
   c10_03, spare_c10_03_g09, OA22x2_ASAP7_75t_L, 262.440, 83.700
   c10_03, spare_c10_03_g10, XOR2x1_ASAP7_75t_L, 263.304, 84.240
   c10_03, spare_c10_03_g11, XNOR2x1_ASAP7_75t_L, 262.656, 84.240
   c10_03, spare_c10_03_g12, MAJx2_ASAP7_75t_L, 261.846, 84.510
   c10_03, spare_c10_03_tie, TIELOx1_ASAP7_75t_L, 260.982, 84.510
   c11_00, spare_c11_00_f0, SDFHx1_ASAP7_75t_L, 284.256, 12.420
   c11_00, spare_c11_00_f1, SDFHx1_ASAP7_75t_L, 285.120, 12.150
   c11_00, spare_c11_00_g00, INVx2_ASAP7_75t_L, 284.688, 12.150
   c11_00, spare_c11_00_g01, BUFx2_ASAP7_75t_L, 286.200, 13.230
   c11_00, spare_c11_00_g02, NAND2x1_ASAP7_75t_L, 285.120, 11.610
   c11_00, spare_c11_00_g03, NAND3x1_ASAP7_75t_L, 285.390, 13.500
   c11_00, spare_c11_00_g04, NOR2x1_ASAP7_75t_L, 286.038, 12.690
   c11_00, spare_c11_00_g05, NOR3x1_ASAP7_75t_L, 284.904, 11.340
   c11_00, spare_c11_00_g06, AOI21x1_ASAP7_75t_L, 285.606, 11.880
   c11_00, spare_c11_00_g07, OAI21x1_ASAP7_75t_L, 285.984, 13.500
   c11_00, spare_c11_00_g08, AO22x1_ASAP7_75t_L, 284.580, 11.610
   c11_00, spare_c11_00_g09, OA22x2_ASAP7_75t_L, 285.930, 12.960
   c11_00, spare_c11_00_g10, XOR2x1_ASAP7_75t_L, 285.498, 11.340
   c11_00, spare_c11_00_g11, XNOR2x1_ASAP7_75t_L, 285.498, 11.610
   c11_00, spare_c11_00_g12, MAJx2_ASAP7_75t_L, 285.552, 12.690
   c11_00, spare_c11_00_tie, TIELOx1_ASAP7_75t_L, 284.526, 12.150
   c11_01, spare_c11_01_f0, SDFHx1_ASAP7_75t_L, 285.012, 36.450
   c11_01, spare_c11_01_f1, SDFHx1_ASAP7_75t_L, 285.120, 36.990
   c11_01, spare_c11_01_g00, INVx2_ASAP7_75t_L, 285.174, 37.800
   c11_01, spare_c11_01_g01, BUFx2_ASAP7_75t_L, 285.012, 37.530
   c11_01, spare_c11_01_g02, NAND2x1_ASAP7_75t_L, 285.552, 37.800
   c11_01, spare_c11_01_g03, NAND3x1_ASAP7_75t_L, 285.660, 36.720
   c11_01, spare_c11_01_g04, NOR2x1_ASAP7_75t_L, 285.174, 35.910
   c11_01, spare_c11_01_g05, NOR3x1_ASAP7_75t_L, 285.606, 35.910
   c11_01, spare_c11_01_g06, AOI21x1_ASAP7_75t_L, 285.336, 36.180
   c11_01, spare_c11_01_g07, OAI21x1_ASAP7_75t_L, 285.876, 37.800
   c11_01, spare_c11_01_g08, AO22x1_ASAP7_75t_L, 285.282, 37.530
   c11_01, spare_c11_01_g09, OA22x2_ASAP7_75t_L, 285.768, 37.530
   c11_01, spare_c11_01_g10, XOR2x1_ASAP7_75t_L, 284.904, 38.070
   c11_01, spare_c11_01_g11, XNOR2x1_ASAP7_75t_L, 285.660, 38.070
   c11_01, spare_c11_01_g12, MAJx2_ASAP7_75t_L, 285.174, 36.720
   c11_01, spare_c11_01_tie, TIELOx1_ASAP7_75t_L, 285.390, 37.800
   c11_02, spare_c11_02_f0, SDFHx1_ASAP7_75t_L, 287.604, 62.640
   c11_02, spare_c11_02_f1, SDFHx1_ASAP7_75t_L, 288.360, 62.370
   c11_02, spare_c11_02_g00, INVx2_ASAP7_75t_L, 287.388, 62.640
   c11_02, spare_c11_02_g01, BUFx2_ASAP7_75t_L, 287.550, 62.100
   c11_02, spare_c11_02_g02, NAND2x1_ASAP7_75t_L, 286.470, 62.370
   c11_02, spare_c11_02_g03, NAND3x1_ASAP7_75t_L, 286.794, 62.640
   c11_02, spare_c11_02_g04, NOR2x1_ASAP7_75t_L, 286.794, 62.370
   c11_02, spare_c11_02_g05, NOR3x1_ASAP7_75t_L, 287.118, 61.560
   c11_02, spare_c11_02_g06, AOI21x1_ASAP7_75t_L, 286.146, 61.830
   c11_02, spare_c11_02_g07, OAI21x1_ASAP7_75t_L, 287.118, 62.370
   c11_02, spare_c11_02_g08, AO22x1_ASAP7_75t_L, 286.902, 62.100
   c11_02, spare_c11_02_g09, OA22x2_ASAP7_75t_L, 287.928, 61.830
   c11_02, spare_c11_02_g10, XOR2x1_ASAP7_75t_L, 287.712, 62.370
   c11_02, spare_c11_02_g11, XNOR2x1_ASAP7_75t_L, 286.632, 61.830
   c11_02, spare_c11_02_g12, MAJx2_ASAP7_75t_L, 286.308, 62.100
   c11_02, spare_c11_02_tie, TIELOx1_ASAP7_75t_L, 287.550, 62.370
   c11_03, spare_c11_03_f0, SDFHx1_ASAP7_75t_L, 286.902, 84.510
   c11_03, spare_c11_03_f1, SDFHx1_ASAP7_75t_L, 287.874, 84.240
   c11_03, spare_c11_03_g00, INVx2_ASAP7_75t_L, 286.632, 84.240
   c11_03, spare_c11_03_g01, BUFx2_ASAP7_75t_L, 286.470, 84.510
   c11_03, spare_c11_03_g02, NAND2x1_ASAP7_75t_L, 286.200, 83.970
   c11_03, spare_c11_03_g03, NAND3x1_ASAP7_75t_L, 286.848, 83.700
   c11_03, spare_c11_03_g04, NOR2x1_ASAP7_75t_L, 286.146, 84.510
   c11_03, spare_c11_03_g05, NOR3x1_ASAP7_75t_L, 287.820, 83.970
   c11_03, spare_c11_03_g06, AOI21x1_ASAP7_75t_L, 287.388, 83.970
   c11_03, spare_c11_03_g07, OAI21x1_ASAP7_75t_L, 286.902, 84.240
   c11_03, spare_c11_03_g08, AO22x1_ASAP7_75t_L, 286.146, 84.240
   c11_03, spare_c11_03_g09, OA22x2_ASAP7_75t_L, 287.334, 84.240
   c11_03, spare_c11_03_g10, XOR2x1_ASAP7_75t_L, 288.090, 83.700
   c11_03, spare_c11_03_g11, XNOR2x1_ASAP7_75t_L, 287.442, 83.700
   c11_03, spare_c11_03_g12, MAJx2_ASAP7_75t_L, 286.740, 83.970
   c11_03, spare_c11_03_tie, TIELOx1_ASAP7_75t_L, 286.740, 84.510
   c12_00, spare_c12_00_f0, SDFHx1_ASAP7_75t_L, 312.606, 12.150
   c12_00, spare_c12_00_f1, SDFHx1_ASAP7_75t_L, 312.714, 12.420
   c12_00, spare_c12_00_g00, INVx2_ASAP7_75t_L, 311.688, 11.610
   c12_00, spare_c12_00_g01, BUFx2_ASAP7_75t_L, 312.336, 11.880
   c12_00, spare_c12_00_g02, NAND2x1_ASAP7_75t_L, 311.526, 12.150
   c12_00, spare_c12_00_g03, NAND3x1_ASAP7_75t_L, 312.120, 12.420
   c12_00, spare_c12_00_g04, NOR2x1_ASAP7_75t_L, 312.228, 12.150
   c12_00, spare_c12_00_g05, NOR3x1_ASAP7_75t_L, 312.066, 11.610
   c12_00, spare_c12_00_g06, AOI21x1_ASAP7_75t_L, 311.094, 12.150
   c12_00, spare_c12_00_g07, OAI21x1_ASAP7_75t_L, 311.094, 12.690
   c12_00, spare_c12_00_g08, AO22x1_ASAP7_75t_L, 311.202, 11.610
   c12_00, spare_c12_00_g09, OA22x2_ASAP7_75t_L, 312.282, 12.690
   c12_00, spare_c12_00_g10, XOR2x1_ASAP7_75t_L, 311.364, 11.880
   c12_00, spare_c12_00_g11, XNOR2x1_ASAP7_75t_L, 311.364, 12.420
   c12_00, spare_c12_00_g12, MAJx2_ASAP7_75t_L, 311.742, 12.690
   c12_00, spare_c12_00_tie, TIELOx1_ASAP7_75t_L, 311.526, 12.690
   c12_01, spare_c12_01_f0, SDFHx1_ASAP7_75t_L, 312.606, 36.990
   c12_01, spare_c12_01_f1, SDFHx1_ASAP7_75t_L, 313.146, 37.260
   c12_01, spare_c12_01_g00, INVx2_ASAP7_75t_L, 311.418, 36.720
   c12_01, spare_c12_01_g01, BUFx2_ASAP7_75t_L, 311.634, 36.990
   c12_01, spare_c12_01_g02, NAND2x1_ASAP7_75t_L, 311.796, 37.530
   c12_01, spare_c12_01_g03, NAND3x1_ASAP7_75t_L, 312.552, 37.260
   c12_01, spare_c12_01_g04, NOR2x1_ASAP7_75t_L, 311.688, 36.720
   c12_01, spare_c12_01_g05, NOR3x1_ASAP7_75t_L, 312.012, 36.720
   c12_01, spare_c12_01_g06, AOI21x1_ASAP7_75t_L, 311.364, 37.530
   c12_01, spare_c12_01_g07, OAI21x1_ASAP7_75t_L, 311.904, 36.990
   c12_01, spare_c12_01_g08, AO22x1_ASAP7_75t_L, 311.688, 37.260
   c12_01, spare_c12_01_g09, OA22x2_ASAP7_75t_L, 312.660, 37.530
   c12_01, spare_c12_01_g10, XOR2x1_ASAP7_75t_L, 312.606, 36.720
   c12_01, spare_c12_01_g11, XNOR2x1_ASAP7_75t_L, 313.254, 36.720
   c12_01, spare_c12_01_g12, MAJx2_ASAP7_75t_L, 312.120, 37.530
   c12_01, spare_c12_01_tie, TIELOx1_ASAP7_75t_L, 312.174, 37.260
   c12_02, spare_c12_02_f0, SDFHx1_ASAP7_75t_L, 312.660, 62.100
   c12_02, spare_c12_02_f1, SDFHx1_ASAP7_75t_L, 312.822, 62.640
   c12_02, spare_c12_02_g00, INVx2_ASAP7_75t_L, 312.012, 62.640
   c12_02, spare_c12_02_g01, BUFx2_ASAP7_75t_L, 311.904, 62.370
   c12_02, spare_c12_02_g02, NAND2x1_ASAP7_75t_L, 311.580, 62.370
   c12_02, spare_c12_02_g03, NAND3x1_ASAP7_75t_L, 312.228, 62.640
   c12_02, spare_c12_02_g04, NOR2x1_ASAP7_75t_L, 311.742, 62.100
   c12_02, spare_c12_02_g05, NOR3x1_ASAP7_75t_L, 312.066, 62.100
   c12_02, spare_c12_02_g06, AOI21x1_ASAP7_75t_L, 311.094, 61.830
   c12_02, spare_c12_02_g07, OAI21x1_ASAP7_75t_L, 310.986, 62.370
   c12_02, spare_c12_02_g08, AO22x1_ASAP7_75t_L, 311.202, 62.100
   c12_02, spare_c12_02_g09, OA22x2_ASAP7_75t_L, 311.472, 62.640
   c12_02, spare_c12_02_g10, XOR2x1_ASAP7_75t_L, 312.228, 62.370
   c12_02, spare_c12_02_g11, XNOR2x1_ASAP7_75t_L, 312.228, 61.830
   c12_02, spare_c12_02_g12, MAJx2_ASAP7_75t_L, 311.742, 61.830
   c12_02, spare_c12_02_tie, TIELOx1_ASAP7_75t_L, 311.418, 62.370
   c12_03, spare_c12_03_f0, SDFHx1_ASAP7_75t_L, 312.552, 84.240
   c12_03, spare_c12_03_f1, SDFHx1_ASAP7_75t_L, 313.308, 84.510
   c12_03, spare_c12_03_g00, INVx2_ASAP7_75t_L, 311.526, 84.240
   c12_03, spare_c12_03_g01, BUFx2_ASAP7_75t_L, 311.256, 84.240
   c12_03, spare_c12_03_g02, NAND2x1_ASAP7_75t_L, 311.418, 84.510
   c12_03, spare_c12_03_g03, NAND3x1_ASAP7_75t_L, 311.742, 83.700
   c12_03, spare_c12_03_g04, NOR2x1_ASAP7_75t_L, 311.742, 83.970
   c12_03, spare_c12_03_g05, NOR3x1_ASAP7_75t_L, 312.984, 83.700
   c12_03, spare_c12_03_g06, AOI21x1_ASAP7_75t_L, 312.012, 84.240
   c12_03, spare_c12_03_g07, OAI21x1_ASAP7_75t_L, 311.310, 83.970
   c12_03, spare_c12_03_g08, AO22x1_ASAP7_75t_L, 311.202, 83.700
   c12_03, spare_c12_03_g09, OA22x2_ASAP7_75t_L, 311.904, 84.510
   c12_03, spare_c12_03_g10, XOR2x1_ASAP7_75t_L, 312.336, 83.700
   c12_03, spare_c12_03_g11, XNOR2x1_ASAP7_75t_L, 312.714, 83.970
   c12_03, spare_c12_03_g12, MAJx2_ASAP7_75t_L, 312.066, 83.970
   c12_03, spare_c12_03_tie, TIELOx1_ASAP7_75t_L, 311.742, 84.510
   c13_00, spare_c13_00_f0, SDFHx1_ASAP7_75t_L, 337.122, 12.420
   c13_00, spare_c13_00_f1, SDFHx1_ASAP7_75t_L, 337.230, 12.690
   c13_00, spare_c13_00_g00, INVx2_ASAP7_75t_L, 336.204, 11.880
   c13_00, spare_c13_00_g01, BUFx2_ASAP7_75t_L, 336.744, 11.880
   c13_00, spare_c13_00_g02, NAND2x1_ASAP7_75t_L, 336.420, 11.880
   c13_00, spare_c13_00_g03, NAND3x1_ASAP7_75t_L, 336.474, 12.690
   c13_00, spare_c13_00_g04, NOR2x1_ASAP7_75t_L, 335.718, 11.880
   c13_00, spare_c13_00_g05, NOR3x1_ASAP7_75t_L, 335.826, 12.690
   c13_00, spare_c13_00_g06, AOI21x1_ASAP7_75t_L, 335.772, 12.420
   c13_00, spare_c13_00_g07, OAI21x1_ASAP7_75t_L, 336.690, 12.420
   c13_00, spare_c13_00_g08, AO22x1_ASAP7_75t_L, 336.204, 12.420
   c13_00, spare_c13_00_g09, OA22x2_ASAP7_75t_L, 336.582, 12.150
   c13_00, spare_c13_00_g10, XOR2x1_ASAP7_75t_L, 337.770, 12.150
   c13_00, spare_c13_00_g11, XNOR2x1_ASAP7_75t_L, 337.176, 11.880
   c13_00, spare_c13_00_g12, MAJx2_ASAP7_75t_L, 337.176, 12.150
   c13_00, spare_c13_00_tie, TIELOx1_ASAP7_75t_L, 336.042, 11.880
   c13_01, spare_c13_01_f0, SDFHx1_ASAP7_75t_L, 337.284, 37.260
   c13_01, spare_c13_01_f1, SDFHx1_ASAP7_75t_L, 337.122, 36.990
   c13_01, spare_c13_01_g00, INVx2_ASAP7_75t_L, 336.420, 36.720
   c13_01, spare_c13_01_g01, BUFx2_ASAP7_75t_L, 335.988, 36.990
   c13_01, spare_c13_01_g02, NAND2x1_ASAP7_75t_L, 336.636, 36.720
   c13_01, spare_c13_01_g03, NAND3x1_ASAP7_75t_L, 336.690, 37.530
   c13_01, spare_c13_01_g04, NOR2x1_ASAP7_75t_L, 336.096, 36.720
   c13_01, spare_c13_01_g05, NOR3x1_ASAP7_75t_L, 336.528, 36.990
   c13_01, spare_c13_01_g06, AOI21x1_ASAP7_75t_L, 335.880, 37.530
   c13_01, spare_c13_01_g07, OAI21x1_ASAP7_75t_L, 336.852, 37.260
   c13_01, spare_c13_01_g08, AO22x1_ASAP7_75t_L, 336.366, 37.260
   c13_01, spare_c13_01_g09, OA22x2_ASAP7_75t_L, 336.960, 36.720
   c13_01, spare_c13_01_g10, XOR2x1_ASAP7_75t_L, 337.770, 37.530
   c13_01, spare_c13_01_g11, XNOR2x1_ASAP7_75t_L, 337.500, 36.720
   c13_01, spare_c13_01_g12, MAJx2_ASAP7_75t_L, 337.284, 37.530
   c13_01, spare_c13_01_tie, TIELOx1_ASAP7_75t_L, 336.096, 37.260
   c13_02, spare_c13_02_f0, SDFHx1_ASAP7_75t_L, 336.528, 62.640
   c13_02, spare_c13_02_f1, SDFHx1_ASAP7_75t_L, 337.068, 62.370
   c13_02, spare_c13_02_g00, INVx2_ASAP7_75t_L, 336.042, 61.830
   c13_02, spare_c13_02_g01, BUFx2_ASAP7_75t_L, 335.718, 62.370
   c13_02, spare_c13_02_g02, NAND2x1_ASAP7_75t_L, 336.582, 61.830
   c13_02, spare_c13_02_g03, NAND3x1_ASAP7_75t_L, 336.906, 61.830
   c13_02, spare_c13_02_g04, NOR2x1_ASAP7_75t_L, 336.258, 61.830
   c13_02, spare_c13_02_g05, NOR3x1_ASAP7_75t_L, 337.122, 62.100
   c13_02, spare_c13_02_g06, AOI21x1_ASAP7_75t_L, 336.150, 62.370
   c13_02, spare_c13_02_g07, OAI21x1_ASAP7_75t_L, 335.610, 61.830
   c13_02, spare_c13_02_g08, AO22x1_ASAP7_75t_L, 336.582, 62.370
   c13_02, spare_c13_02_g09, OA22x2_ASAP7_75t_L, 337.500, 61.830
   c13_02, spare_c13_02_g10, XOR2x1_ASAP7_75t_L, 335.556, 62.100
   c13_02, spare_c13_02_g11, XNOR2x1_ASAP7_75t_L, 337.716, 62.100
   c13_02, spare_c13_02_g12, MAJx2_ASAP7_75t_L, 336.312, 62.100
   c13_02, spare_c13_02_tie, TIELOx1_ASAP7_75t_L, 335.988, 62.370
   c13_03, spare_c13_03_f0, SDFHx1_ASAP7_75t_L, 337.662, 84.510
   c13_03, spare_c13_03_f1, SDFHx1_ASAP7_75t_L, 337.662, 84.240
   c13_03, spare_c13_03_g00, INVx2_ASAP7_75t_L, 337.176, 83.970
   c13_03, spare_c13_03_g01, BUFx2_ASAP7_75t_L, 336.258, 84.510
   c13_03, spare_c13_03_g02, NAND2x1_ASAP7_75t_L, 336.042, 83.700
   c13_03, spare_c13_03_g03, NAND3x1_ASAP7_75t_L, 336.798, 83.700
   c13_03, spare_c13_03_g04, NOR2x1_ASAP7_75t_L, 335.718, 83.700
   c13_03, spare_c13_03_g05, NOR3x1_ASAP7_75t_L, 336.744, 84.240
   c13_03, spare_c13_03_g06, AOI21x1_ASAP7_75t_L, 335.718, 84.510
   c13_03, spare_c13_03_g07, OAI21x1_ASAP7_75t_L, 336.744, 84.510
   c13_03, spare_c13_03_g08, AO22x1_ASAP7_75t_L, 336.258, 84.240
   c13_03, spare_c13_03_g09, OA22x2_ASAP7_75t_L, 337.392, 83.700
   c13_03, spare_c13_03_g10, XOR2x1_ASAP7_75t_L, 338.040, 83.700
   c13_03, spare_c13_03_g11, XNOR2x1_ASAP7_75t_L, 337.932, 83.970
   c13_03, spare_c13_03_g12, MAJx2_ASAP7_75t_L, 337.176, 84.510
   c13_03, spare_c13_03_tie, TIELOx1_ASAP7_75t_L, 336.528, 84.510
   combine, spare_combine_g00, INVx2_ASAP7_75t_L, 206.712, 79.110
   combine, spare_combine_g01, INVx2_ASAP7_75t_L, 205.794, 78.570
   combine, spare_combine_g02, INVx2_ASAP7_75t_L, 205.794, 78.840
   combine, spare_combine_g03, INVx2_ASAP7_75t_L, 207.252, 79.650
   combine, spare_combine_g04, INVx2_ASAP7_75t_L, 207.468, 79.650
   combine, spare_combine_g05, INVx2_ASAP7_75t_L, 206.928, 79.110
   combine, spare_combine_g06, INVx2_ASAP7_75t_L, 207.144, 79.110
   combine, spare_combine_g07, INVx2_ASAP7_75t_L, 207.252, 78.300
   combine, spare_combine_g08, INVx2_ASAP7_75t_L, 207.360, 79.110
   combine, spare_combine_g09, INVx2_ASAP7_75t_L, 209.142, 78.300
   combine, spare_combine_g10, INVx2_ASAP7_75t_L, 205.416, 78.840
   combine, spare_combine_g100, AOI21x1_ASAP7_75t_L, 209.682, 77.220
   combine, spare_combine_g101, AOI21x1_ASAP7_75t_L, 210.438, 79.650
   combine, spare_combine_g102, AOI21x1_ASAP7_75t_L, 209.196, 78.030
   combine, spare_combine_g103, AOI21x1_ASAP7_75t_L, 209.628, 78.030
   combine, spare_combine_g104, OAI21x1_ASAP7_75t_L, 210.870, 79.650
   combine, spare_combine_g105, OAI21x1_ASAP7_75t_L, 211.194, 79.110
   combine, spare_combine_g106, OAI21x1_ASAP7_75t_L, 209.520, 78.570
   combine, spare_combine_g107, OAI21x1_ASAP7_75t_L, 209.790, 77.490
   combine, spare_combine_g108, OAI21x1_ASAP7_75t_L, 209.466, 79.380
   combine, spare_combine_g109, OAI21x1_ASAP7_75t_L, 209.898, 79.380
   combine, spare_combine_g11, INVx2_ASAP7_75t_L, 205.524, 79.110
   combine, spare_combine_g110, OAI21x1_ASAP7_75t_L, 210.222, 77.490
   combine, spare_combine_g111, OAI21x1_ASAP7_75t_L, 210.330, 79.380
   combine, spare_combine_g112, OAI21x1_ASAP7_75t_L, 210.060, 78.030
   combine, spare_combine_g113, OAI21x1_ASAP7_75t_L, 210.654, 77.490
   combine, spare_combine_g114, OAI21x1_ASAP7_75t_L, 209.952, 78.570
   combine, spare_combine_g115, OAI21x1_ASAP7_75t_L, 210.762, 79.380
   combine, spare_combine_g116, OAI21x1_ASAP7_75t_L, 211.194, 79.380
   combine, spare_combine_g117, OAI21x1_ASAP7_75t_L, 209.952, 78.840
   combine, spare_combine_g118, OAI21x1_ASAP7_75t_L, 210.384, 78.840
   combine, spare_combine_g119, OAI21x1_ASAP7_75t_L, 210.816, 78.840
   combine, spare_combine_g12, INVx2_ASAP7_75t_L, 209.358, 78.300
   combine, spare_combine_g120, OAI21x1_ASAP7_75t_L, 211.626, 79.380
   combine, spare_combine_g121, AO22x1_ASAP7_75t_L, 210.492, 78.030
   combine, spare_combine_g122, AO22x1_ASAP7_75t_L, 210.384, 78.570
   combine, spare_combine_g123, AO22x1_ASAP7_75t_L, 210.114, 77.220
   combine, spare_combine_g124, AO22x1_ASAP7_75t_L, 210.438, 78.300
   combine, spare_combine_g125, AO22x1_ASAP7_75t_L, 210.006, 77.760
   combine, spare_combine_g126, AO22x1_ASAP7_75t_L, 210.870, 78.570
   combine, spare_combine_g127, AO22x1_ASAP7_75t_L, 210.600, 77.220
   combine, spare_combine_g128, AO22x1_ASAP7_75t_L, 210.492, 77.760
   combine, spare_combine_g129, AO22x1_ASAP7_75t_L, 211.248, 78.840
   combine, spare_combine_g13, INVx2_ASAP7_75t_L, 209.574, 78.300
   combine, spare_combine_g130, AO22x1_ASAP7_75t_L, 210.978, 78.030
   combine, spare_combine_g131, AO22x1_ASAP7_75t_L, 212.490, 77.760
   combine, spare_combine_g132, AO22x1_ASAP7_75t_L, 211.356, 78.570
   combine, spare_combine_g133, AO22x1_ASAP7_75t_L, 211.464, 78.030
   combine, spare_combine_g134, AO22x1_ASAP7_75t_L, 210.978, 77.760
   combine, spare_combine_g135, AO22x1_ASAP7_75t_L, 210.924, 78.300
   combine, spare_combine_g136, AO22x1_ASAP7_75t_L, 211.464, 77.760
   combine, spare_combine_g137, AO22x1_ASAP7_75t_L, 211.950, 78.030
   combine, spare_combine_g138, AO22x1_ASAP7_75t_L, 212.436, 78.030
   combine, spare_combine_g139, OA22x2_ASAP7_75t_L, 211.680, 77.220
   combine, spare_combine_g14, INVx2_ASAP7_75t_L, 206.982, 78.840
   combine, spare_combine_g140, OA22x2_ASAP7_75t_L, 213.678, 76.410
   combine, spare_combine_g141, OA22x2_ASAP7_75t_L, 212.220, 77.220
   combine, spare_combine_g142, OA22x2_ASAP7_75t_L, 211.626, 77.490
   combine, spare_combine_g143, OA22x2_ASAP7_75t_L, 212.166, 77.490
   combine, spare_combine_g144, OA22x2_ASAP7_75t_L, 212.706, 77.490
   combine, spare_combine_g145, OA22x2_ASAP7_75t_L, 211.950, 77.760
   combine, spare_combine_g146, OA22x2_ASAP7_75t_L, 211.410, 78.300
   combine, spare_combine_g147, OA22x2_ASAP7_75t_L, 213.138, 77.760
   combine, spare_combine_g148, OA22x2_ASAP7_75t_L, 212.922, 78.030
   combine, spare_combine_g149, OA22x2_ASAP7_75t_L, 211.950, 78.300
   combine, spare_combine_g15, INVx2_ASAP7_75t_L, 207.468, 78.840
   combine, spare_combine_g150, OA22x2_ASAP7_75t_L, 212.490, 78.300
   combine, spare_combine_g151, OA22x2_ASAP7_75t_L, 213.678, 77.760
   combine, spare_combine_g152, OA22x2_ASAP7_75t_L, 213.462, 78.030
   combine, spare_combine_g153, OA22x2_ASAP7_75t_L, 214.002, 78.030
   combine, spare_combine_g154, OA22x2_ASAP7_75t_L, 213.030, 78.300
   combine, spare_combine_g155, OA22x2_ASAP7_75t_L, 213.570, 78.300
   combine, spare_combine_g156, OA22x2_ASAP7_75t_L, 214.542, 78.030
   combine, spare_combine_g157, OA22x2_ASAP7_75t_L, 213.246, 77.490
   combine, spare_combine_g158, OA22x2_ASAP7_75t_L, 211.734, 78.840
   combine, spare_combine_g159, XOR2x1_ASAP7_75t_L, 214.380, 78.570
   combine, spare_combine_g16, INVx2_ASAP7_75t_L, 207.036, 78.570
   combine, spare_combine_g160, XOR2x1_ASAP7_75t_L, 215.136, 77.760
   combine, spare_combine_g161, XOR2x1_ASAP7_75t_L, 215.622, 78.300
   combine, spare_combine_g162, XOR2x1_ASAP7_75t_L, 215.190, 78.840
   combine, spare_combine_g163, XOR2x1_ASAP7_75t_L, 216.270, 78.840
   combine, spare_combine_g164, XNOR2x1_ASAP7_75t_L, 212.382, 79.380
   combine, spare_combine_g165, XNOR2x1_ASAP7_75t_L, 216.270, 78.300
   combine, spare_combine_g166, XNOR2x1_ASAP7_75t_L, 214.542, 78.840
   combine, spare_combine_g17, INVx2_ASAP7_75t_L, 206.712, 78.570
   combine, spare_combine_g18, INVx2_ASAP7_75t_L, 207.900, 78.030
   combine, spare_combine_g19, INVx2_ASAP7_75t_L, 204.714, 77.760
   combine, spare_combine_g20, INVx2_ASAP7_75t_L, 208.170, 79.110
   combine, spare_combine_g21, INVx2_ASAP7_75t_L, 207.684, 79.650
   combine, spare_combine_g22, INVx2_ASAP7_75t_L, 206.712, 78.030
   combine, spare_combine_g23, INVx2_ASAP7_75t_L, 207.900, 79.650
   combine, spare_combine_g24, INVx2_ASAP7_75t_L, 207.684, 78.840
   combine, spare_combine_g25, INVx2_ASAP7_75t_L, 207.576, 78.030
   combine, spare_combine_g26, INVx2_ASAP7_75t_L, 207.900, 78.840
   combine, spare_combine_g27, BUFx2_ASAP7_75t_L, 207.090, 77.760
   combine, spare_combine_g28, BUFx2_ASAP7_75t_L, 205.578, 78.300
   combine, spare_combine_g29, BUFx2_ASAP7_75t_L, 208.170, 78.030
   combine, spare_combine_g30, BUFx2_ASAP7_75t_L, 207.576, 78.300
   combine, spare_combine_g31, BUFx2_ASAP7_75t_L, 206.982, 78.300
   combine, spare_combine_g32, BUFx2_ASAP7_75t_L, 207.198, 78.840
   combine, spare_combine_g33, NAND2x1_ASAP7_75t_L, 207.522, 79.380
   combine, spare_combine_g34, NAND2x1_ASAP7_75t_L, 207.630, 77.490
   combine, spare_combine_g35, NAND2x1_ASAP7_75t_L, 208.386, 79.110
   combine, spare_combine_g36, NAND2x1_ASAP7_75t_L, 207.954, 77.490
   combine, spare_combine_g37, NAND2x1_ASAP7_75t_L, 206.388, 78.030
   combine, spare_combine_g38, NAND2x1_ASAP7_75t_L, 208.548, 76.950
   combine, spare_combine_g39, NAND2x1_ASAP7_75t_L, 207.846, 79.380
   combine, spare_combine_g40, NAND2x1_ASAP7_75t_L, 207.576, 78.570
   combine, spare_combine_g41, NAND2x1_ASAP7_75t_L, 208.440, 77.220
   combine, spare_combine_g42, NAND2x1_ASAP7_75t_L, 209.088, 77.220
   combine, spare_combine_g43, NAND2x1_ASAP7_75t_L, 208.278, 77.490
   combine, spare_combine_g44, NAND2x1_ASAP7_75t_L, 208.872, 76.950
   combine, spare_combine_g45, NAND2x1_ASAP7_75t_L, 210.816, 76.410
   combine, spare_combine_g46, NAND2x1_ASAP7_75t_L, 208.602, 77.490
   combine, spare_combine_g47, NAND2x1_ASAP7_75t_L, 208.170, 79.380
   combine, spare_combine_g48, NAND2x1_ASAP7_75t_L, 208.494, 79.380
   combine, spare_combine_g49, NAND2x1_ASAP7_75t_L, 208.764, 77.220
   combine, spare_combine_g50, NAND2x1_ASAP7_75t_L, 208.278, 77.760
   combine, spare_combine_g51, NAND2x1_ASAP7_75t_L, 208.602, 77.760
   combine, spare_combine_g52, NAND2x1_ASAP7_75t_L, 207.900, 78.570
   combine, spare_combine_g53, NAND2x1_ASAP7_75t_L, 208.818, 79.380
   combine, spare_combine_g54, NAND2x1_ASAP7_75t_L, 208.926, 77.760
   combine, spare_combine_g55, NAND2x1_ASAP7_75t_L, 207.954, 77.760
   combine, spare_combine_g56, NAND2x1_ASAP7_75t_L, 208.116, 78.840
   combine, spare_combine_g57, NAND2x1_ASAP7_75t_L, 209.250, 77.760
   combine, spare_combine_g58, NAND2x1_ASAP7_75t_L, 209.142, 79.380
   combine, spare_combine_g59, NAND2x1_ASAP7_75t_L, 206.442, 77.220
   combine, spare_combine_g60, NAND3x1_ASAP7_75t_L, 213.570, 78.840
   combine, spare_combine_g61, NAND3x1_ASAP7_75t_L, 211.086, 77.220
   combine, spare_combine_g62, NAND3x1_ASAP7_75t_L, 211.842, 78.570
   combine, spare_combine_g63, NOR2x1_ASAP7_75t_L, 207.468, 77.760
   combine, spare_combine_g64, NOR2x1_ASAP7_75t_L, 208.224, 78.570
   combine, spare_combine_g65, NOR2x1_ASAP7_75t_L, 208.548, 78.570
   combine, spare_combine_g66, NOR2x1_ASAP7_75t_L, 206.928, 78.030
   combine, spare_combine_g67, NOR2x1_ASAP7_75t_L, 207.846, 78.300
   combine, spare_combine_g68, NOR2x1_ASAP7_75t_L, 208.170, 78.300
   combine, spare_combine_g69, NOR2x1_ASAP7_75t_L, 208.494, 78.300
   combine, spare_combine_g70, NOR2x1_ASAP7_75t_L, 208.818, 78.300
   combine, spare_combine_g71, NOR2x1_ASAP7_75t_L, 209.196, 78.570
   combine, spare_combine_g72, NOR2x1_ASAP7_75t_L, 208.602, 78.030
   combine, spare_combine_g73, NOR2x1_ASAP7_75t_L, 207.846, 79.110
   combine, spare_combine_g74, NOR2x1_ASAP7_75t_L, 211.302, 77.490
   combine, spare_combine_g75, NOR2x1_ASAP7_75t_L, 208.872, 78.570
   combine, spare_combine_g76, NOR2x1_ASAP7_75t_L, 207.252, 78.570
   combine, spare_combine_g77, NOR2x1_ASAP7_75t_L, 210.114, 78.300
   combine, spare_combine_g78, NOR2x1_ASAP7_75t_L, 209.682, 77.760
   combine, spare_combine_g79, NOR2x1_ASAP7_75t_L, 209.790, 78.300
   combine, spare_combine_g80, NOR2x1_ASAP7_75t_L, 208.440, 78.840
   combine, spare_combine_g81, NOR2x1_ASAP7_75t_L, 208.710, 79.110
   combine, spare_combine_g82, NOR2x1_ASAP7_75t_L, 208.764, 78.840
   combine, spare_combine_g83, NOR3x1_ASAP7_75t_L, 212.436, 78.570
   combine, spare_combine_g84, NOR3x1_ASAP7_75t_L, 214.704, 79.110
   combine, spare_combine_g85, NOR3x1_ASAP7_75t_L, 216.216, 76.950
   combine, spare_combine_g86, AOI21x1_ASAP7_75t_L, 209.034, 79.110
   combine, spare_combine_g87, AOI21x1_ASAP7_75t_L, 208.710, 79.650
   combine, spare_combine_g88, AOI21x1_ASAP7_75t_L, 209.466, 79.110
   combine, spare_combine_g89, AOI21x1_ASAP7_75t_L, 208.440, 76.140
   combine, spare_combine_g90, AOI21x1_ASAP7_75t_L, 209.088, 78.840
   combine, spare_combine_g91, AOI21x1_ASAP7_75t_L, 209.520, 78.840
   combine, spare_combine_g92, AOI21x1_ASAP7_75t_L, 209.142, 79.650
   combine, spare_combine_g93, AOI21x1_ASAP7_75t_L, 208.926, 77.490
   combine, spare_combine_g94, AOI21x1_ASAP7_75t_L, 209.574, 79.650
   combine, spare_combine_g95, AOI21x1_ASAP7_75t_L, 210.006, 79.650
   combine, spare_combine_g96, AOI21x1_ASAP7_75t_L, 209.898, 79.110
   combine, spare_combine_g97, AOI21x1_ASAP7_75t_L, 210.330, 79.110
   combine, spare_combine_g98, AOI21x1_ASAP7_75t_L, 210.924, 76.680
   combine, spare_combine_g99, AOI21x1_ASAP7_75t_L, 210.762, 79.110
   combine, spare_combine_tie, TIELOx1_ASAP7_75t_L, 205.632, 78.840
   scheduler, spare_scheduler_g00, INVx2_ASAP7_75t_L, 278.316, 76.680
   scheduler, spare_scheduler_g01, INVx2_ASAP7_75t_L, 277.020, 77.220
   scheduler, spare_scheduler_g02, INVx2_ASAP7_75t_L, 277.236, 77.220
   scheduler, spare_scheduler_g03, INVx2_ASAP7_75t_L, 277.668, 77.220
   scheduler, spare_scheduler_g04, INVx2_ASAP7_75t_L, 277.614, 78.030
   scheduler, spare_scheduler_g05, INVx2_ASAP7_75t_L, 277.776, 77.760
   scheduler, spare_scheduler_g06, INVx2_ASAP7_75t_L, 278.370, 78.030
   scheduler, spare_scheduler_g07, INVx2_ASAP7_75t_L, 276.588, 76.950
   scheduler, spare_scheduler_g08, INVx2_ASAP7_75t_L, 277.452, 77.220
   scheduler, spare_scheduler_g09, INVx2_ASAP7_75t_L, 278.154, 76.950
   scheduler, spare_scheduler_g10, INVx2_ASAP7_75t_L, 277.614, 77.490
   scheduler, spare_scheduler_g100, NOR2x1_ASAP7_75t_L, 281.178, 76.410
   scheduler, spare_scheduler_g101, NOR2x1_ASAP7_75t_L, 281.556, 75.870
   scheduler, spare_scheduler_g102, NOR2x1_ASAP7_75t_L, 281.070, 78.030
   scheduler, spare_scheduler_g103, NOR2x1_ASAP7_75t_L, 280.422, 76.950
   scheduler, spare_scheduler_g104, NOR2x1_ASAP7_75t_L, 280.422, 78.030
   scheduler, spare_scheduler_g105, NOR2x1_ASAP7_75t_L, 282.042, 76.680
   scheduler, spare_scheduler_g106, NOR2x1_ASAP7_75t_L, 281.610, 77.490
   scheduler, spare_scheduler_g107, NOR2x1_ASAP7_75t_L, 280.206, 76.410
   scheduler, spare_scheduler_g108, NOR2x1_ASAP7_75t_L, 280.530, 76.410
   scheduler, spare_scheduler_g109, NOR2x1_ASAP7_75t_L, 281.070, 76.680
   scheduler, spare_scheduler_g11, INVx2_ASAP7_75t_L, 277.992, 77.760
   scheduler, spare_scheduler_g110, NOR2x1_ASAP7_75t_L, 281.610, 77.220
   scheduler, spare_scheduler_g111, NOR2x1_ASAP7_75t_L, 279.558, 75.870
   scheduler, spare_scheduler_g112, NOR2x1_ASAP7_75t_L, 281.448, 77.760
   scheduler, spare_scheduler_g113, NOR2x1_ASAP7_75t_L, 281.772, 77.760
   scheduler, spare_scheduler_g114, NOR2x1_ASAP7_75t_L, 281.718, 75.060
   scheduler, spare_scheduler_g115, NOR2x1_ASAP7_75t_L, 281.934, 77.220
   scheduler, spare_scheduler_g116, NOR2x1_ASAP7_75t_L, 281.718, 76.680
   scheduler, spare_scheduler_g117, NOR2x1_ASAP7_75t_L, 280.746, 76.950
   scheduler, spare_scheduler_g118, NOR2x1_ASAP7_75t_L, 281.070, 76.950
   scheduler, spare_scheduler_g119, NOR2x1_ASAP7_75t_L, 281.394, 78.030
   scheduler, spare_scheduler_g12, INVx2_ASAP7_75t_L, 278.586, 78.030
   scheduler, spare_scheduler_g120, NOR2x1_ASAP7_75t_L, 281.394, 76.680
   scheduler, spare_scheduler_g121, NOR2x1_ASAP7_75t_L, 282.258, 77.220
   scheduler, spare_scheduler_g122, NOR2x1_ASAP7_75t_L, 282.474, 75.870
   scheduler, spare_scheduler_g123, NOR3x1_ASAP7_75t_L, 284.958, 76.410
   scheduler, spare_scheduler_g124, NOR3x1_ASAP7_75t_L, 284.094, 78.570
   scheduler, spare_scheduler_g125, NOR3x1_ASAP7_75t_L, 284.256, 77.760
   scheduler, spare_scheduler_g126, NOR3x1_ASAP7_75t_L, 284.850, 77.760
   scheduler, spare_scheduler_g127, NOR3x1_ASAP7_75t_L, 284.688, 77.490
   scheduler, spare_scheduler_g128, NOR3x1_ASAP7_75t_L, 285.876, 77.490
   scheduler, spare_scheduler_g129, NOR3x1_ASAP7_75t_L, 285.498, 78.030
   scheduler, spare_scheduler_g13, INVx2_ASAP7_75t_L, 277.830, 77.490
   scheduler, spare_scheduler_g130, NOR3x1_ASAP7_75t_L, 285.282, 77.490
   scheduler, spare_scheduler_g131, NOR3x1_ASAP7_75t_L, 285.498, 77.220
   scheduler, spare_scheduler_g132, NOR3x1_ASAP7_75t_L, 283.986, 78.300
   scheduler, spare_scheduler_g133, NOR3x1_ASAP7_75t_L, 287.064, 77.490
   scheduler, spare_scheduler_g134, NOR3x1_ASAP7_75t_L, 284.904, 78.030
   scheduler, spare_scheduler_g135, NOR3x1_ASAP7_75t_L, 286.092, 76.950
   scheduler, spare_scheduler_g136, NOR3x1_ASAP7_75t_L, 286.092, 77.220
   scheduler, spare_scheduler_g137, NOR3x1_ASAP7_75t_L, 284.148, 78.030
   scheduler, spare_scheduler_g138, AOI21x1_ASAP7_75t_L, 281.934, 77.490
   scheduler, spare_scheduler_g139, AOI21x1_ASAP7_75t_L, 282.582, 77.220
   scheduler, spare_scheduler_g14, INVx2_ASAP7_75t_L, 278.802, 78.030
   scheduler, spare_scheduler_g140, AOI21x1_ASAP7_75t_L, 281.880, 76.140
   scheduler, spare_scheduler_g141, AOI21x1_ASAP7_75t_L, 283.986, 78.840
   scheduler, spare_scheduler_g142, AOI21x1_ASAP7_75t_L, 283.446, 77.220
   scheduler, spare_scheduler_g143, AOI21x1_ASAP7_75t_L, 282.042, 75.870
   scheduler, spare_scheduler_g144, AOI21x1_ASAP7_75t_L, 283.014, 77.220
   scheduler, spare_scheduler_g145, AOI21x1_ASAP7_75t_L, 281.394, 76.950
   scheduler, spare_scheduler_g146, AOI21x1_ASAP7_75t_L, 282.474, 76.410
   scheduler, spare_scheduler_g147, AOI21x1_ASAP7_75t_L, 280.098, 78.300
   scheduler, spare_scheduler_g148, AOI21x1_ASAP7_75t_L, 281.232, 78.570
   scheduler, spare_scheduler_g149, AOI21x1_ASAP7_75t_L, 281.826, 76.950
   scheduler, spare_scheduler_g15, INVx2_ASAP7_75t_L, 278.532, 78.300
   scheduler, spare_scheduler_g150, AOI21x1_ASAP7_75t_L, 281.664, 78.570
   scheduler, spare_scheduler_g151, AOI21x1_ASAP7_75t_L, 282.096, 78.570
   scheduler, spare_scheduler_g152, AOI21x1_ASAP7_75t_L, 281.502, 76.410
   scheduler, spare_scheduler_g153, AOI21x1_ASAP7_75t_L, 282.258, 76.950
   scheduler, spare_scheduler_g154, AOI21x1_ASAP7_75t_L, 282.690, 76.950
   scheduler, spare_scheduler_g155, AOI21x1_ASAP7_75t_L, 282.150, 78.030
   scheduler, spare_scheduler_g156, AOI21x1_ASAP7_75t_L, 282.528, 78.840
   scheduler, spare_scheduler_g157, AOI21x1_ASAP7_75t_L, 283.878, 77.220
   scheduler, spare_scheduler_g158, AOI21x1_ASAP7_75t_L, 282.960, 78.570
   scheduler, spare_scheduler_g159, AOI21x1_ASAP7_75t_L, 282.096, 77.760
   scheduler, spare_scheduler_g16, INVx2_ASAP7_75t_L, 278.748, 78.300
   scheduler, spare_scheduler_g160, AOI21x1_ASAP7_75t_L, 282.528, 77.760
   scheduler, spare_scheduler_g161, AOI21x1_ASAP7_75t_L, 280.530, 78.300
   scheduler, spare_scheduler_g162, AOI21x1_ASAP7_75t_L, 280.962, 78.300
   scheduler, spare_scheduler_g163, AOI21x1_ASAP7_75t_L, 281.394, 78.300
   scheduler, spare_scheduler_g164, OAI21x1_ASAP7_75t_L, 282.960, 77.760
   scheduler, spare_scheduler_g165, OAI21x1_ASAP7_75t_L, 282.582, 78.030
   scheduler, spare_scheduler_g166, OAI21x1_ASAP7_75t_L, 282.366, 77.490
   scheduler, spare_scheduler_g167, OAI21x1_ASAP7_75t_L, 281.826, 78.300
   scheduler, spare_scheduler_g168, OAI21x1_ASAP7_75t_L, 283.392, 77.760
   scheduler, spare_scheduler_g169, OAI21x1_ASAP7_75t_L, 283.554, 78.840
   scheduler, spare_scheduler_g17, INVx2_ASAP7_75t_L, 276.372, 76.410
   scheduler, spare_scheduler_g170, OAI21x1_ASAP7_75t_L, 282.798, 77.490
   scheduler, spare_scheduler_g171, OAI21x1_ASAP7_75t_L, 282.528, 78.570
   scheduler, spare_scheduler_g172, OAI21x1_ASAP7_75t_L, 283.122, 76.950
   scheduler, spare_scheduler_g173, OAI21x1_ASAP7_75t_L, 282.474, 76.680
   scheduler, spare_scheduler_g174, OAI21x1_ASAP7_75t_L, 283.824, 77.760
   scheduler, spare_scheduler_g175, OAI21x1_ASAP7_75t_L, 282.690, 78.300
   scheduler, spare_scheduler_g176, OAI21x1_ASAP7_75t_L, 282.906, 76.680
   scheduler, spare_scheduler_g177, OAI21x1_ASAP7_75t_L, 283.122, 78.300
   scheduler, spare_scheduler_g178, OAI21x1_ASAP7_75t_L, 283.014, 78.030
   scheduler, spare_scheduler_g179, OAI21x1_ASAP7_75t_L, 283.446, 78.030
   scheduler, spare_scheduler_g18, INVx2_ASAP7_75t_L, 279.234, 78.030
   scheduler, spare_scheduler_g180, OAI21x1_ASAP7_75t_L, 284.742, 78.300
   scheduler, spare_scheduler_g181, OAI21x1_ASAP7_75t_L, 283.554, 78.300
   scheduler, spare_scheduler_g182, OAI21x1_ASAP7_75t_L, 283.230, 77.490
   scheduler, spare_scheduler_g183, OAI21x1_ASAP7_75t_L, 283.662, 77.490
   scheduler, spare_scheduler_g184, AO22x1_ASAP7_75t_L, 282.852, 75.870
   scheduler, spare_scheduler_g185, AO22x1_ASAP7_75t_L, 283.662, 75.870
   scheduler, spare_scheduler_g186, AO22x1_ASAP7_75t_L, 281.988, 76.410
   scheduler, spare_scheduler_g187, AO22x1_ASAP7_75t_L, 283.554, 76.950
   scheduler, spare_scheduler_g188, AO22x1_ASAP7_75t_L, 282.420, 76.140
   scheduler, spare_scheduler_g189, AO22x1_ASAP7_75t_L, 283.662, 75.600
   scheduler, spare_scheduler_g19, INVx2_ASAP7_75t_L, 278.046, 77.220
   scheduler, spare_scheduler_g190, AO22x1_ASAP7_75t_L, 282.906, 76.410
   scheduler, spare_scheduler_g191, AO22x1_ASAP7_75t_L, 282.906, 76.140
   scheduler, spare_scheduler_g192, AO22x1_ASAP7_75t_L, 283.392, 76.140
   scheduler, spare_scheduler_g193, AO22x1_ASAP7_75t_L, 284.040, 76.950
   scheduler, spare_scheduler_g194, AO22x1_ASAP7_75t_L, 284.526, 76.950
   scheduler, spare_scheduler_g195, AO22x1_ASAP7_75t_L, 283.878, 76.140
   scheduler, spare_scheduler_g196, AO22x1_ASAP7_75t_L, 283.392, 76.410
   scheduler, spare_scheduler_g197, AO22x1_ASAP7_75t_L, 283.338, 76.680
   scheduler, spare_scheduler_g198, AO22x1_ASAP7_75t_L, 284.958, 76.140
   scheduler, spare_scheduler_g199, AO22x1_ASAP7_75t_L, 285.012, 76.950
   scheduler, spare_scheduler_g20, INVx2_ASAP7_75t_L, 278.046, 77.490
   scheduler, spare_scheduler_g200, AO22x1_ASAP7_75t_L, 283.824, 76.680
   scheduler, spare_scheduler_g201, AO22x1_ASAP7_75t_L, 283.878, 76.410
   scheduler, spare_scheduler_g202, AO22x1_ASAP7_75t_L, 284.310, 76.680
   scheduler, spare_scheduler_g203, AO22x1_ASAP7_75t_L, 284.796, 76.680
   scheduler, spare_scheduler_g21, INVx2_ASAP7_75t_L, 278.262, 77.490
   scheduler, spare_scheduler_g22, INVx2_ASAP7_75t_L, 278.208, 77.760
   scheduler, spare_scheduler_g23, INVx2_ASAP7_75t_L, 278.424, 77.760
   scheduler, spare_scheduler_g24, INVx2_ASAP7_75t_L, 278.370, 76.950
   scheduler, spare_scheduler_g25, INVx2_ASAP7_75t_L, 276.750, 76.680
   scheduler, spare_scheduler_g26, INVx2_ASAP7_75t_L, 278.586, 76.950
   scheduler, spare_scheduler_g27, INVx2_ASAP7_75t_L, 278.316, 77.220
   scheduler, spare_scheduler_g28, INVx2_ASAP7_75t_L, 278.694, 76.680
   scheduler, spare_scheduler_g29, INVx2_ASAP7_75t_L, 278.910, 76.680
   scheduler, spare_scheduler_g30, INVx2_ASAP7_75t_L, 277.560, 78.840
   scheduler, spare_scheduler_g31, INVx2_ASAP7_75t_L, 278.856, 77.760
   scheduler, spare_scheduler_g32, INVx2_ASAP7_75t_L, 278.640, 77.760
   scheduler, spare_scheduler_g33, INVx2_ASAP7_75t_L, 278.910, 77.490
   scheduler, spare_scheduler_g34, INVx2_ASAP7_75t_L, 278.478, 77.490
   scheduler, spare_scheduler_g35, INVx2_ASAP7_75t_L, 278.694, 77.490
   scheduler, spare_scheduler_g36, INVx2_ASAP7_75t_L, 279.126, 77.490
   scheduler, spare_scheduler_g37, INVx2_ASAP7_75t_L, 279.072, 77.760
   scheduler, spare_scheduler_g38, INVx2_ASAP7_75t_L, 279.288, 77.760
   scheduler, spare_scheduler_g39, BUFx2_ASAP7_75t_L, 276.480, 76.680
   scheduler, spare_scheduler_g40, BUFx2_ASAP7_75t_L, 277.722, 76.140
   scheduler, spare_scheduler_g41, BUFx2_ASAP7_75t_L, 279.180, 76.950
   scheduler, spare_scheduler_g42, BUFx2_ASAP7_75t_L, 278.964, 76.410
   scheduler, spare_scheduler_g43, BUFx2_ASAP7_75t_L, 279.504, 76.680
   scheduler, spare_scheduler_g44, BUFx2_ASAP7_75t_L, 279.612, 76.410
   scheduler, spare_scheduler_g45, NAND2x1_ASAP7_75t_L, 279.990, 76.140
   scheduler, spare_scheduler_g46, NAND2x1_ASAP7_75t_L, 279.774, 78.300
   scheduler, spare_scheduler_g47, NAND2x1_ASAP7_75t_L, 278.532, 77.220
   scheduler, spare_scheduler_g48, NAND2x1_ASAP7_75t_L, 280.422, 75.330
   scheduler, spare_scheduler_g49, NAND2x1_ASAP7_75t_L, 279.882, 76.410
   scheduler, spare_scheduler_g50, NAND2x1_ASAP7_75t_L, 279.342, 77.490
   scheduler, spare_scheduler_g51, NAND2x1_ASAP7_75t_L, 277.992, 76.140
   scheduler, spare_scheduler_g52, NAND2x1_ASAP7_75t_L, 280.314, 76.140
   scheduler, spare_scheduler_g53, NAND2x1_ASAP7_75t_L, 277.452, 78.570
   scheduler, spare_scheduler_g54, NAND2x1_ASAP7_75t_L, 279.666, 77.490
   scheduler, spare_scheduler_g55, NAND2x1_ASAP7_75t_L, 279.018, 77.220
   scheduler, spare_scheduler_g56, NAND2x1_ASAP7_75t_L, 279.234, 78.300
   scheduler, spare_scheduler_g57, NAND2x1_ASAP7_75t_L, 279.990, 77.490
   scheduler, spare_scheduler_g58, NAND2x1_ASAP7_75t_L, 279.126, 76.680
   scheduler, spare_scheduler_g59, NAND2x1_ASAP7_75t_L, 280.314, 77.490
   scheduler, spare_scheduler_g60, NAND2x1_ASAP7_75t_L, 280.584, 78.570
   scheduler, spare_scheduler_g61, NAND2x1_ASAP7_75t_L, 279.774, 78.030
   scheduler, spare_scheduler_g62, NAND2x1_ASAP7_75t_L, 280.260, 78.570
   scheduler, spare_scheduler_g63, NAND2x1_ASAP7_75t_L, 280.638, 77.490
   scheduler, spare_scheduler_g64, NAND2x1_ASAP7_75t_L, 279.450, 76.950
   scheduler, spare_scheduler_g65, NAND3x1_ASAP7_75t_L, 285.498, 76.950
   scheduler, spare_scheduler_g66, NAND3x1_ASAP7_75t_L, 284.094, 77.490
   scheduler, spare_scheduler_g67, NAND3x1_ASAP7_75t_L, 284.364, 76.410
   scheduler, spare_scheduler_g68, NAND3x1_ASAP7_75t_L, 284.310, 77.220
   scheduler, spare_scheduler_g69, NAND3x1_ASAP7_75t_L, 284.904, 77.220
   scheduler, spare_scheduler_g70, NOR2x1_ASAP7_75t_L, 280.260, 75.870
   scheduler, spare_scheduler_g71, NOR2x1_ASAP7_75t_L, 279.450, 78.030
   scheduler, spare_scheduler_g72, NOR2x1_ASAP7_75t_L, 279.504, 77.760
   scheduler, spare_scheduler_g73, NOR2x1_ASAP7_75t_L, 279.828, 77.760
   scheduler, spare_scheduler_g74, NOR2x1_ASAP7_75t_L, 279.342, 77.220
   scheduler, spare_scheduler_g75, NOR2x1_ASAP7_75t_L, 280.152, 77.760
   scheduler, spare_scheduler_g76, NOR2x1_ASAP7_75t_L, 279.666, 77.220
   scheduler, spare_scheduler_g77, NOR2x1_ASAP7_75t_L, 280.098, 78.030
   scheduler, spare_scheduler_g78, NOR2x1_ASAP7_75t_L, 280.476, 77.760
   scheduler, spare_scheduler_g79, NOR2x1_ASAP7_75t_L, 279.990, 77.220
   scheduler, spare_scheduler_g80, NOR2x1_ASAP7_75t_L, 280.314, 77.220
   scheduler, spare_scheduler_g81, NOR2x1_ASAP7_75t_L, 280.638, 77.220
   scheduler, spare_scheduler_g82, NOR2x1_ASAP7_75t_L, 279.774, 76.950
   scheduler, spare_scheduler_g83, NOR2x1_ASAP7_75t_L, 280.962, 77.220
   scheduler, spare_scheduler_g84, NOR2x1_ASAP7_75t_L, 280.962, 77.490
   scheduler, spare_scheduler_g85, NOR2x1_ASAP7_75t_L, 280.098, 76.950
   scheduler, spare_scheduler_g86, NOR2x1_ASAP7_75t_L, 280.746, 75.330
   scheduler, spare_scheduler_g87, NOR2x1_ASAP7_75t_L, 280.638, 76.140
   scheduler, spare_scheduler_g88, NOR2x1_ASAP7_75t_L, 281.124, 77.760
   scheduler, spare_scheduler_g89, NOR2x1_ASAP7_75t_L, 281.286, 77.490
   scheduler, spare_scheduler_g90, NOR2x1_ASAP7_75t_L, 280.908, 75.870
   scheduler, spare_scheduler_g91, NOR2x1_ASAP7_75t_L, 281.232, 75.870
   scheduler, spare_scheduler_g92, NOR2x1_ASAP7_75t_L, 280.854, 76.410
   scheduler, spare_scheduler_g93, NOR2x1_ASAP7_75t_L, 279.774, 76.680
   scheduler, spare_scheduler_g94, NOR2x1_ASAP7_75t_L, 280.098, 76.680
   scheduler, spare_scheduler_g95, NOR2x1_ASAP7_75t_L, 281.286, 77.220
   scheduler, spare_scheduler_g96, NOR2x1_ASAP7_75t_L, 280.800, 77.760
   scheduler, spare_scheduler_g97, NOR2x1_ASAP7_75t_L, 280.584, 75.870
   scheduler, spare_scheduler_g98, NOR2x1_ASAP7_75t_L, 280.746, 78.030
   scheduler, spare_scheduler_g99, NOR2x1_ASAP7_75t_L, 281.556, 76.140
   scheduler, spare_scheduler_tie, TIELOx1_ASAP7_75t_L, 277.614, 77.760
