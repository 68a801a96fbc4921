# spare islands of the narrow final database of runs 018 and 019, written by make REV=narrow spare-check (flow/spare_check.py)
island,x_um,y_um,cells
spare_000,1369.89,124.85,spare_000_and2_0 spare_000_aoi21_0 spare_000_buf_0 spare_000_flop_0 spare_000_flop_1 spare_000_inv_0 spare_000_inv_1 spare_000_mux2_0 spare_000_mux2_1 spare_000_nand2_0 spare_000_nor2_0 spare_000_or2_0 spare_000_tiehigh_0 spare_000_tielow_0 spare_000_tielow_1 spare_000_tielow_2 spare_000_xor2_0
spare_001,849.57,136.19,spare_001_and2_0 spare_001_aoi21_0 spare_001_buf_0 spare_001_flop_0 spare_001_flop_1 spare_001_inv_0 spare_001_inv_1 spare_001_mux2_0 spare_001_mux2_1 spare_001_nand2_0 spare_001_nor2_0 spare_001_or2_0 spare_001_tiehigh_0 spare_001_tielow_0 spare_001_tielow_1 spare_001_tielow_2 spare_001_xor2_0
spare_002,999.81,136.19,spare_002_and2_0 spare_002_aoi21_0 spare_002_buf_0 spare_002_flop_0 spare_002_flop_1 spare_002_inv_0 spare_002_inv_1 spare_002_mux2_0 spare_002_mux2_1 spare_002_nand2_0 spare_002_nor2_0 spare_002_or2_0 spare_002_tiehigh_0 spare_002_tielow_0 spare_002_tielow_1 spare_002_tielow_2 spare_002_xor2_0
spare_003,1569.57,136.19,spare_003_and2_0 spare_003_aoi21_0 spare_003_buf_0 spare_003_flop_0 spare_003_flop_1 spare_003_inv_0 spare_003_inv_1 spare_003_mux2_0 spare_003_mux2_1 spare_003_nand2_0 spare_003_nor2_0 spare_003_or2_0 spare_003_tiehigh_0 spare_003_tielow_0 spare_003_tielow_1 spare_003_tielow_2 spare_003_xor2_0
spare_004,1199.97,166.43,spare_004_and2_0 spare_004_aoi21_0 spare_004_buf_0 spare_004_flop_0 spare_004_flop_1 spare_004_inv_0 spare_004_inv_1 spare_004_mux2_0 spare_004_mux2_1 spare_004_nand2_0 spare_004_nor2_0 spare_004_or2_0 spare_004_tiehigh_0 spare_004_tielow_0 spare_004_tielow_1 spare_004_tielow_2 spare_004_xor2_0
spare_005,1809.57,185.33,spare_005_and2_0 spare_005_aoi21_0 spare_005_buf_0 spare_005_flop_0 spare_005_flop_1 spare_005_inv_0 spare_005_inv_1 spare_005_mux2_0 spare_005_mux2_1 spare_005_nand2_0 spare_005_nor2_0 spare_005_or2_0 spare_005_tiehigh_0 spare_005_tielow_0 spare_005_tielow_1 spare_005_tielow_2 spare_005_xor2_0
spare_006,2039.97,185.33,spare_006_and2_0 spare_006_aoi21_0 spare_006_buf_0 spare_006_flop_0 spare_006_flop_1 spare_006_inv_0 spare_006_inv_1 spare_006_mux2_0 spare_006_mux2_1 spare_006_nand2_0 spare_006_nor2_0 spare_006_or2_0 spare_006_tiehigh_0 spare_006_tielow_0 spare_006_tielow_1 spare_006_tielow_2 spare_006_xor2_0
spare_007,2249.73,185.33,spare_007_and2_0 spare_007_aoi21_0 spare_007_buf_0 spare_007_flop_0 spare_007_flop_1 spare_007_inv_0 spare_007_inv_1 spare_007_mux2_0 spare_007_mux2_1 spare_007_nand2_0 spare_007_nor2_0 spare_007_or2_0 spare_007_tiehigh_0 spare_007_tielow_0 spare_007_tielow_1 spare_007_tielow_2 spare_007_xor2_0
spare_008,2409.57,208.01,spare_008_and2_0 spare_008_aoi21_0 spare_008_buf_0 spare_008_flop_0 spare_008_flop_1 spare_008_inv_0 spare_008_inv_1 spare_008_mux2_0 spare_008_mux2_1 spare_008_nand2_0 spare_008_nor2_0 spare_008_or2_0 spare_008_tiehigh_0 spare_008_tielow_0 spare_008_tielow_1 spare_008_tielow_2 spare_008_xor2_0
spare_009,1059.81,257.15,spare_009_and2_0 spare_009_aoi21_0 spare_009_buf_0 spare_009_flop_0 spare_009_flop_1 spare_009_inv_0 spare_009_inv_1 spare_009_mux2_0 spare_009_mux2_1 spare_009_nand2_0 spare_009_nor2_0 spare_009_or2_0 spare_009_tiehigh_0 spare_009_tielow_0 spare_009_tielow_1 spare_009_tielow_2 spare_009_xor2_0
spare_010,1489.89,257.15,spare_010_and2_0 spare_010_aoi21_0 spare_010_buf_0 spare_010_flop_0 spare_010_flop_1 spare_010_inv_0 spare_010_inv_1 spare_010_mux2_0 spare_010_mux2_1 spare_010_nand2_0 spare_010_nor2_0 spare_010_or2_0 spare_010_tiehigh_0 spare_010_tielow_0 spare_010_tielow_1 spare_010_tielow_2 spare_010_xor2_0
spare_011,149.73,276.05,spare_011_and2_0 spare_011_aoi21_0 spare_011_buf_0 spare_011_flop_0 spare_011_flop_1 spare_011_inv_0 spare_011_inv_1 spare_011_mux2_0 spare_011_mux2_1 spare_011_nand2_0 spare_011_nor2_0 spare_011_or2_0 spare_011_tiehigh_0 spare_011_tielow_0 spare_011_tielow_1 spare_011_tielow_2 spare_011_xor2_0
spare_012,489.57,276.05,spare_012_and2_0 spare_012_aoi21_0 spare_012_buf_0 spare_012_flop_0 spare_012_flop_1 spare_012_inv_0 spare_012_inv_1 spare_012_mux2_0 spare_012_mux2_1 spare_012_nand2_0 spare_012_nor2_0 spare_012_or2_0 spare_012_tiehigh_0 spare_012_tielow_0 spare_012_tielow_1 spare_012_tielow_2 spare_012_xor2_0
spare_013,849.57,276.05,spare_013_and2_0 spare_013_aoi21_0 spare_013_buf_0 spare_013_flop_0 spare_013_flop_1 spare_013_inv_0 spare_013_inv_1 spare_013_mux2_0 spare_013_mux2_1 spare_013_nand2_0 spare_013_nor2_0 spare_013_or2_0 spare_013_tiehigh_0 spare_013_tielow_0 spare_013_tielow_1 spare_013_tielow_2 spare_013_xor2_0
spare_014,1319.97,276.05,spare_014_and2_0 spare_014_aoi21_0 spare_014_buf_0 spare_014_flop_0 spare_014_flop_1 spare_014_inv_0 spare_014_inv_1 spare_014_mux2_0 spare_014_mux2_1 spare_014_nand2_0 spare_014_nor2_0 spare_014_or2_0 spare_014_tiehigh_0 spare_014_tielow_0 spare_014_tielow_1 spare_014_tielow_2 spare_014_xor2_0
spare_015,329.73,287.39,spare_015_and2_0 spare_015_aoi21_0 spare_015_buf_0 spare_015_flop_0 spare_015_flop_1 spare_015_inv_0 spare_015_inv_1 spare_015_mux2_0 spare_015_mux2_1 spare_015_nand2_0 spare_015_nor2_0 spare_015_or2_0 spare_015_tiehigh_0 spare_015_tielow_0 spare_015_tielow_1 spare_015_tielow_2 spare_015_xor2_0
spare_016,629.73,287.39,spare_016_and2_0 spare_016_aoi21_0 spare_016_buf_0 spare_016_flop_0 spare_016_flop_1 spare_016_inv_0 spare_016_inv_1 spare_016_mux2_0 spare_016_mux2_1 spare_016_nand2_0 spare_016_nor2_0 spare_016_or2_0 spare_016_tiehigh_0 spare_016_tielow_0 spare_016_tielow_1 spare_016_tielow_2 spare_016_xor2_0
spare_017,1169.73,366.77,spare_017_and2_0 spare_017_aoi21_0 spare_017_buf_0 spare_017_flop_0 spare_017_flop_1 spare_017_inv_0 spare_017_inv_1 spare_017_mux2_0 spare_017_mux2_1 spare_017_nand2_0 spare_017_nor2_0 spare_017_or2_0 spare_017_tiehigh_0 spare_017_tielow_0 spare_017_tielow_1 spare_017_tielow_2 spare_017_xor2_0
spare_018,699.81,385.67,spare_018_and2_0 spare_018_aoi21_0 spare_018_buf_0 spare_018_flop_0 spare_018_flop_1 spare_018_inv_0 spare_018_inv_1 spare_018_mux2_0 spare_018_mux2_1 spare_018_nand2_0 spare_018_nor2_0 spare_018_or2_0 spare_018_tiehigh_0 spare_018_tielow_0 spare_018_tielow_1 spare_018_tielow_2 spare_018_xor2_0
spare_019,969.57,385.67,spare_019_and2_0 spare_019_aoi21_0 spare_019_buf_0 spare_019_flop_0 spare_019_flop_1 spare_019_inv_0 spare_019_inv_1 spare_019_mux2_0 spare_019_mux2_1 spare_019_nand2_0 spare_019_nor2_0 spare_019_or2_0 spare_019_tiehigh_0 spare_019_tielow_0 spare_019_tielow_1 spare_019_tielow_2 spare_019_xor2_0
spare_020,1559.97,385.67,spare_020_and2_0 spare_020_aoi21_0 spare_020_buf_0 spare_020_flop_0 spare_020_flop_1 spare_020_inv_0 spare_020_inv_1 spare_020_mux2_0 spare_020_mux2_1 spare_020_nand2_0 spare_020_nor2_0 spare_020_or2_0 spare_020_tiehigh_0 spare_020_tielow_0 spare_020_tielow_1 spare_020_tielow_2 spare_020_xor2_0
spare_021,2439.81,415.91,spare_021_and2_0 spare_021_aoi21_0 spare_021_buf_0 spare_021_flop_0 spare_021_flop_1 spare_021_inv_0 spare_021_inv_1 spare_021_mux2_0 spare_021_mux2_1 spare_021_nand2_0 spare_021_nor2_0 spare_021_or2_0 spare_021_tiehigh_0 spare_021_tielow_0 spare_021_tielow_1 spare_021_tielow_2 spare_021_xor2_0
spare_022,49.89,434.81,spare_022_and2_0 spare_022_aoi21_0 spare_022_buf_0 spare_022_flop_0 spare_022_flop_1 spare_022_inv_0 spare_022_inv_1 spare_022_mux2_0 spare_022_mux2_1 spare_022_nand2_0 spare_022_nor2_0 spare_022_or2_0 spare_022_tiehigh_0 spare_022_tielow_0 spare_022_tielow_1 spare_022_tielow_2 spare_022_xor2_0
spare_023,309.57,434.81,spare_023_and2_0 spare_023_aoi21_0 spare_023_buf_0 spare_023_flop_0 spare_023_flop_1 spare_023_inv_0 spare_023_inv_1 spare_023_mux2_0 spare_023_mux2_1 spare_023_nand2_0 spare_023_nor2_0 spare_023_or2_0 spare_023_tiehigh_0 spare_023_tielow_0 spare_023_tielow_1 spare_023_tielow_2 spare_023_xor2_0
spare_024,559.65,434.81,spare_024_and2_0 spare_024_aoi21_0 spare_024_buf_0 spare_024_flop_0 spare_024_flop_1 spare_024_inv_0 spare_024_inv_1 spare_024_mux2_0 spare_024_mux2_1 spare_024_nand2_0 spare_024_nor2_0 spare_024_or2_0 spare_024_tiehigh_0 spare_024_tielow_0 spare_024_tielow_1 spare_024_tielow_2 spare_024_xor2_0
spare_025,1399.65,434.81,spare_025_and2_0 spare_025_aoi21_0 spare_025_buf_0 spare_025_flop_0 spare_025_flop_1 spare_025_inv_0 spare_025_inv_1 spare_025_mux2_0 spare_025_mux2_1 spare_025_nand2_0 spare_025_nor2_0 spare_025_or2_0 spare_025_tiehigh_0 spare_025_tielow_0 spare_025_tielow_1 spare_025_tielow_2 spare_025_xor2_0
spare_026,829.89,465.05,spare_026_and2_0 spare_026_aoi21_0 spare_026_buf_0 spare_026_flop_0 spare_026_flop_1 spare_026_inv_0 spare_026_inv_1 spare_026_mux2_0 spare_026_mux2_1 spare_026_nand2_0 spare_026_nor2_0 spare_026_or2_0 spare_026_tiehigh_0 spare_026_tielow_0 spare_026_tielow_1 spare_026_tielow_2 spare_026_xor2_0
spare_027,2439.81,476.39,spare_027_and2_0 spare_027_aoi21_0 spare_027_buf_0 spare_027_flop_0 spare_027_flop_1 spare_027_inv_0 spare_027_inv_1 spare_027_mux2_0 spare_027_mux2_1 spare_027_nand2_0 spare_027_nor2_0 spare_027_or2_0 spare_027_tiehigh_0 spare_027_tielow_0 spare_027_tielow_1 spare_027_tielow_2 spare_027_xor2_0
spare_028,1219.65,517.97,spare_028_and2_0 spare_028_aoi21_0 spare_028_buf_0 spare_028_flop_0 spare_028_flop_1 spare_028_inv_0 spare_028_inv_1 spare_028_mux2_0 spare_028_mux2_1 spare_028_nand2_0 spare_028_nor2_0 spare_028_or2_0 spare_028_tiehigh_0 spare_028_tielow_0 spare_028_tielow_1 spare_028_tielow_2 spare_028_xor2_0
spare_029,1009.89,525.53,spare_029_and2_0 spare_029_aoi21_0 spare_029_buf_0 spare_029_flop_0 spare_029_flop_1 spare_029_inv_0 spare_029_inv_1 spare_029_mux2_0 spare_029_mux2_1 spare_029_nand2_0 spare_029_nor2_0 spare_029_or2_0 spare_029_tiehigh_0 spare_029_tielow_0 spare_029_tielow_1 spare_029_tielow_2 spare_029_xor2_0
spare_030,1529.73,586.01,spare_030_and2_0 spare_030_aoi21_0 spare_030_buf_0 spare_030_flop_0 spare_030_flop_1 spare_030_inv_0 spare_030_inv_1 spare_030_mux2_0 spare_030_mux2_1 spare_030_nand2_0 spare_030_nor2_0 spare_030_or2_0 spare_030_tiehigh_0 spare_030_tielow_0 spare_030_tielow_1 spare_030_tielow_2 spare_030_xor2_0
spare_031,849.57,627.59,spare_031_and2_0 spare_031_aoi21_0 spare_031_buf_0 spare_031_flop_0 spare_031_flop_1 spare_031_inv_0 spare_031_inv_1 spare_031_mux2_0 spare_031_mux2_1 spare_031_nand2_0 spare_031_nor2_0 spare_031_or2_0 spare_031_tiehigh_0 spare_031_tielow_0 spare_031_tielow_1 spare_031_tielow_2 spare_031_xor2_0
spare_032,1089.57,665.39,spare_032_and2_0 spare_032_aoi21_0 spare_032_buf_0 spare_032_flop_0 spare_032_flop_1 spare_032_inv_0 spare_032_inv_1 spare_032_mux2_0 spare_032_mux2_1 spare_032_nand2_0 spare_032_nor2_0 spare_032_or2_0 spare_032_tiehigh_0 spare_032_tielow_0 spare_032_tielow_1 spare_032_tielow_2 spare_032_xor2_0
spare_033,1299.81,676.73,spare_033_and2_0 spare_033_aoi21_0 spare_033_buf_0 spare_033_flop_0 spare_033_flop_1 spare_033_inv_0 spare_033_inv_1 spare_033_mux2_0 spare_033_mux2_1 spare_033_nand2_0 spare_033_nor2_0 spare_033_or2_0 spare_033_tiehigh_0 spare_033_tielow_0 spare_033_tielow_1 spare_033_tielow_2 spare_033_xor2_0
spare_034,29.73,744.77,spare_034_and2_0 spare_034_aoi21_0 spare_034_buf_0 spare_034_flop_0 spare_034_flop_1 spare_034_inv_0 spare_034_inv_1 spare_034_mux2_0 spare_034_mux2_1 spare_034_nand2_0 spare_034_nor2_0 spare_034_or2_0 spare_034_tiehigh_0 spare_034_tielow_0 spare_034_tielow_1 spare_034_tielow_2 spare_034_xor2_0
spare_035,1449.57,756.11,spare_035_and2_0 spare_035_aoi21_0 spare_035_buf_0 spare_035_flop_0 spare_035_flop_1 spare_035_inv_0 spare_035_inv_1 spare_035_mux2_0 spare_035_mux2_1 spare_035_nand2_0 spare_035_nor2_0 spare_035_or2_0 spare_035_tiehigh_0 spare_035_tielow_0 spare_035_tielow_1 spare_035_tielow_2 spare_035_xor2_0
spare_036,979.65,786.35,spare_036_and2_0 spare_036_aoi21_0 spare_036_buf_0 spare_036_flop_0 spare_036_flop_1 spare_036_inv_0 spare_036_inv_1 spare_036_mux2_0 spare_036_mux2_1 spare_036_nand2_0 spare_036_nor2_0 spare_036_or2_0 spare_036_tiehigh_0 spare_036_tielow_0 spare_036_tielow_1 spare_036_tielow_2 spare_036_xor2_0
spare_037,1589.73,786.35,spare_037_and2_0 spare_037_aoi21_0 spare_037_buf_0 spare_037_flop_0 spare_037_flop_1 spare_037_inv_0 spare_037_inv_1 spare_037_mux2_0 spare_037_mux2_1 spare_037_nand2_0 spare_037_nor2_0 spare_037_or2_0 spare_037_tiehigh_0 spare_037_tielow_0 spare_037_tielow_1 spare_037_tielow_2 spare_037_xor2_0
spare_038,1789.89,805.25,spare_038_and2_0 spare_038_aoi21_0 spare_038_buf_0 spare_038_flop_0 spare_038_flop_1 spare_038_inv_0 spare_038_inv_1 spare_038_mux2_0 spare_038_mux2_1 spare_038_nand2_0 spare_038_nor2_0 spare_038_or2_0 spare_038_tiehigh_0 spare_038_tielow_0 spare_038_tielow_1 spare_038_tielow_2 spare_038_xor2_0
spare_039,2009.73,805.25,spare_039_and2_0 spare_039_aoi21_0 spare_039_buf_0 spare_039_flop_0 spare_039_flop_1 spare_039_inv_0 spare_039_inv_1 spare_039_mux2_0 spare_039_mux2_1 spare_039_nand2_0 spare_039_nor2_0 spare_039_or2_0 spare_039_tiehigh_0 spare_039_tielow_0 spare_039_tielow_1 spare_039_tielow_2 spare_039_xor2_0
spare_040,2229.57,805.25,spare_040_and2_0 spare_040_aoi21_0 spare_040_buf_0 spare_040_flop_0 spare_040_flop_1 spare_040_inv_0 spare_040_inv_1 spare_040_mux2_0 spare_040_mux2_1 spare_040_nand2_0 spare_040_nor2_0 spare_040_or2_0 spare_040_tiehigh_0 spare_040_tielow_0 spare_040_tielow_1 spare_040_tielow_2 spare_040_xor2_0
spare_041,809.73,816.59,spare_041_and2_0 spare_041_aoi21_0 spare_041_buf_0 spare_041_flop_0 spare_041_flop_1 spare_041_inv_0 spare_041_inv_1 spare_041_mux2_0 spare_041_mux2_1 spare_041_nand2_0 spare_041_nor2_0 spare_041_or2_0 spare_041_tiehigh_0 spare_041_tielow_0 spare_041_tielow_1 spare_041_tielow_2 spare_041_xor2_0
spare_042,2439.81,827.93,spare_042_and2_0 spare_042_aoi21_0 spare_042_buf_0 spare_042_flop_0 spare_042_flop_1 spare_042_inv_0 spare_042_inv_1 spare_042_mux2_0 spare_042_mux2_1 spare_042_nand2_0 spare_042_nor2_0 spare_042_or2_0 spare_042_tiehigh_0 spare_042_tielow_0 spare_042_tielow_1 spare_042_tielow_2 spare_042_xor2_0
spare_043,1169.73,835.49,spare_043_and2_0 spare_043_aoi21_0 spare_043_buf_0 spare_043_flop_0 spare_043_flop_1 spare_043_inv_0 spare_043_inv_1 spare_043_mux2_0 spare_043_mux2_1 spare_043_nand2_0 spare_043_nor2_0 spare_043_or2_0 spare_043_tiehigh_0 spare_043_tielow_0 spare_043_tielow_1 spare_043_tielow_2 spare_043_xor2_0
spare_044,1339.65,858.17,spare_044_and2_0 spare_044_aoi21_0 spare_044_buf_0 spare_044_flop_0 spare_044_flop_1 spare_044_inv_0 spare_044_inv_1 spare_044_mux2_0 spare_044_mux2_1 spare_044_nand2_0 spare_044_nor2_0 spare_044_or2_0 spare_044_tiehigh_0 spare_044_tielow_0 spare_044_tielow_1 spare_044_tielow_2 spare_044_xor2_0
spare_045,1519.65,914.87,spare_045_and2_0 spare_045_aoi21_0 spare_045_buf_0 spare_045_flop_0 spare_045_flop_1 spare_045_inv_0 spare_045_inv_1 spare_045_mux2_0 spare_045_mux2_1 spare_045_nand2_0 spare_045_nor2_0 spare_045_or2_0 spare_045_tiehigh_0 spare_045_tielow_0 spare_045_tielow_1 spare_045_tielow_2 spare_045_xor2_0
spare_046,929.73,937.55,spare_046_and2_0 spare_046_aoi21_0 spare_046_buf_0 spare_046_flop_0 spare_046_flop_1 spare_046_inv_0 spare_046_inv_1 spare_046_mux2_0 spare_046_mux2_1 spare_046_nand2_0 spare_046_nor2_0 spare_046_or2_0 spare_046_tiehigh_0 spare_046_tielow_0 spare_046_tielow_1 spare_046_tielow_2 spare_046_xor2_0
spare_047,1219.65,945.11,spare_047_and2_0 spare_047_aoi21_0 spare_047_buf_0 spare_047_flop_0 spare_047_flop_1 spare_047_inv_0 spare_047_inv_1 spare_047_mux2_0 spare_047_mux2_1 spare_047_nand2_0 spare_047_nor2_0 spare_047_or2_0 spare_047_tiehigh_0 spare_047_tielow_0 spare_047_tielow_1 spare_047_tielow_2 spare_047_xor2_0
spare_048,1069.89,967.79,spare_048_and2_0 spare_048_aoi21_0 spare_048_buf_0 spare_048_flop_0 spare_048_flop_1 spare_048_inv_0 spare_048_inv_1 spare_048_mux2_0 spare_048_mux2_1 spare_048_nand2_0 spare_048_nor2_0 spare_048_or2_0 spare_048_tiehigh_0 spare_048_tielow_0 spare_048_tielow_1 spare_048_tielow_2 spare_048_xor2_0
spare_049,809.73,1016.93,spare_049_and2_0 spare_049_aoi21_0 spare_049_buf_0 spare_049_flop_0 spare_049_flop_1 spare_049_inv_0 spare_049_inv_1 spare_049_mux2_0 spare_049_mux2_1 spare_049_nand2_0 spare_049_nor2_0 spare_049_or2_0 spare_049_tiehigh_0 spare_049_tielow_0 spare_049_tielow_1 spare_049_tielow_2 spare_049_xor2_0
spare_050,1359.81,1028.27,spare_050_and2_0 spare_050_aoi21_0 spare_050_buf_0 spare_050_flop_0 spare_050_flop_1 spare_050_inv_0 spare_050_inv_1 spare_050_mux2_0 spare_050_mux2_1 spare_050_nand2_0 spare_050_nor2_0 spare_050_or2_0 spare_050_tiehigh_0 spare_050_tielow_0 spare_050_tielow_1 spare_050_tielow_2 spare_050_xor2_0
spare_051,1529.73,1054.73,spare_051_and2_0 spare_051_aoi21_0 spare_051_buf_0 spare_051_flop_0 spare_051_flop_1 spare_051_inv_0 spare_051_inv_1 spare_051_mux2_0 spare_051_mux2_1 spare_051_nand2_0 spare_051_nor2_0 spare_051_or2_0 spare_051_tiehigh_0 spare_051_tielow_0 spare_051_tielow_1 spare_051_tielow_2 spare_051_xor2_0
spare_052,1189.89,1107.65,spare_052_and2_0 spare_052_aoi21_0 spare_052_buf_0 spare_052_flop_0 spare_052_flop_1 spare_052_inv_0 spare_052_inv_1 spare_052_mux2_0 spare_052_mux2_1 spare_052_nand2_0 spare_052_nor2_0 spare_052_or2_0 spare_052_tiehigh_0 spare_052_tielow_0 spare_052_tielow_1 spare_052_tielow_2 spare_052_xor2_0
spare_053,999.81,1137.89,spare_053_and2_0 spare_053_aoi21_0 spare_053_buf_0 spare_053_flop_0 spare_053_flop_1 spare_053_inv_0 spare_053_inv_1 spare_053_mux2_0 spare_053_mux2_1 spare_053_nand2_0 spare_053_nor2_0 spare_053_or2_0 spare_053_tiehigh_0 spare_053_tielow_0 spare_053_tielow_1 spare_053_tielow_2 spare_053_xor2_0
spare_054,2429.73,1156.79,spare_054_and2_0 spare_054_aoi21_0 spare_054_buf_0 spare_054_flop_0 spare_054_flop_1 spare_054_inv_0 spare_054_inv_1 spare_054_mux2_0 spare_054_mux2_1 spare_054_nand2_0 spare_054_nor2_0 spare_054_or2_0 spare_054_tiehigh_0 spare_054_tielow_0 spare_054_tielow_1 spare_054_tielow_2 spare_054_xor2_0
spare_055,169.89,1175.69,spare_055_and2_0 spare_055_aoi21_0 spare_055_buf_0 spare_055_flop_0 spare_055_flop_1 spare_055_inv_0 spare_055_inv_1 spare_055_mux2_0 spare_055_mux2_1 spare_055_nand2_0 spare_055_nor2_0 spare_055_or2_0 spare_055_tiehigh_0 spare_055_tielow_0 spare_055_tielow_1 spare_055_tielow_2 spare_055_xor2_0
spare_056,1419.81,1175.69,spare_056_and2_0 spare_056_aoi21_0 spare_056_buf_0 spare_056_flop_0 spare_056_flop_1 spare_056_inv_0 spare_056_inv_1 spare_056_mux2_0 spare_056_mux2_1 spare_056_nand2_0 spare_056_nor2_0 spare_056_or2_0 spare_056_tiehigh_0 spare_056_tielow_0 spare_056_tielow_1 spare_056_tielow_2 spare_056_xor2_0
spare_057,1859.97,1175.69,spare_057_and2_0 spare_057_aoi21_0 spare_057_buf_0 spare_057_flop_0 spare_057_flop_1 spare_057_inv_0 spare_057_inv_1 spare_057_mux2_0 spare_057_mux2_1 spare_057_nand2_0 spare_057_nor2_0 spare_057_or2_0 spare_057_tiehigh_0 spare_057_tielow_0 spare_057_tielow_1 spare_057_tielow_2 spare_057_xor2_0
spare_058,2079.81,1175.69,spare_058_and2_0 spare_058_aoi21_0 spare_058_buf_0 spare_058_flop_0 spare_058_flop_1 spare_058_inv_0 spare_058_inv_1 spare_058_mux2_0 spare_058_mux2_1 spare_058_nand2_0 spare_058_nor2_0 spare_058_or2_0 spare_058_tiehigh_0 spare_058_tielow_0 spare_058_tielow_1 spare_058_tielow_2 spare_058_xor2_0
spare_059,2269.89,1175.69,spare_059_and2_0 spare_059_aoi21_0 spare_059_buf_0 spare_059_flop_0 spare_059_flop_1 spare_059_inv_0 spare_059_inv_1 spare_059_mux2_0 spare_059_mux2_1 spare_059_nand2_0 spare_059_nor2_0 spare_059_or2_0 spare_059_tiehigh_0 spare_059_tielow_0 spare_059_tielow_1 spare_059_tielow_2 spare_059_xor2_0
spare_060,829.89,1187.03,spare_060_and2_0 spare_060_aoi21_0 spare_060_buf_0 spare_060_flop_0 spare_060_flop_1 spare_060_inv_0 spare_060_inv_1 spare_060_mux2_0 spare_060_mux2_1 spare_060_nand2_0 spare_060_nor2_0 spare_060_or2_0 spare_060_tiehigh_0 spare_060_tielow_0 spare_060_tielow_1 spare_060_tielow_2 spare_060_xor2_0
spare_061,1599.81,1187.03,spare_061_and2_0 spare_061_aoi21_0 spare_061_buf_0 spare_061_flop_0 spare_061_flop_1 spare_061_inv_0 spare_061_inv_1 spare_061_mux2_0 spare_061_mux2_1 spare_061_nand2_0 spare_061_nor2_0 spare_061_or2_0 spare_061_tiehigh_0 spare_061_tielow_0 spare_061_tielow_1 spare_061_tielow_2 spare_061_xor2_0
spare_062,509.73,1194.59,spare_062_and2_0 spare_062_aoi21_0 spare_062_buf_0 spare_062_flop_0 spare_062_flop_1 spare_062_inv_0 spare_062_inv_1 spare_062_mux2_0 spare_062_mux2_1 spare_062_nand2_0 spare_062_nor2_0 spare_062_or2_0 spare_062_tiehigh_0 spare_062_tielow_0 spare_062_tielow_1 spare_062_tielow_2 spare_062_xor2_0
spare_063,649.89,1205.93,spare_063_and2_0 spare_063_aoi21_0 spare_063_buf_0 spare_063_flop_0 spare_063_flop_1 spare_063_inv_0 spare_063_inv_1 spare_063_mux2_0 spare_063_mux2_1 spare_063_nand2_0 spare_063_nor2_0 spare_063_or2_0 spare_063_tiehigh_0 spare_063_tielow_0 spare_063_tielow_1 spare_063_tielow_2 spare_063_xor2_0
spare_064,359.97,1236.17,spare_064_and2_0 spare_064_aoi21_0 spare_064_buf_0 spare_064_flop_0 spare_064_flop_1 spare_064_inv_0 spare_064_inv_1 spare_064_mux2_0 spare_064_mux2_1 spare_064_nand2_0 spare_064_nor2_0 spare_064_or2_0 spare_064_tiehigh_0 spare_064_tielow_0 spare_064_tielow_1 spare_064_tielow_2 spare_064_xor2_0
spare_065,1129.89,1236.17,spare_065_and2_0 spare_065_aoi21_0 spare_065_buf_0 spare_065_flop_0 spare_065_flop_1 spare_065_inv_0 spare_065_inv_1 spare_065_mux2_0 spare_065_mux2_1 spare_065_nand2_0 spare_065_nor2_0 spare_065_or2_0 spare_065_tiehigh_0 spare_065_tielow_0 spare_065_tielow_1 spare_065_tielow_2 spare_065_xor2_0
spare_066,1299.81,1266.41,spare_066_and2_0 spare_066_aoi21_0 spare_066_buf_0 spare_066_flop_0 spare_066_flop_1 spare_066_inv_0 spare_066_inv_1 spare_066_mux2_0 spare_066_mux2_1 spare_066_nand2_0 spare_066_nor2_0 spare_066_or2_0 spare_066_tiehigh_0 spare_066_tielow_0 spare_066_tielow_1 spare_066_tielow_2 spare_066_xor2_0
spare_067,449.73,1285.31,spare_067_and2_0 spare_067_aoi21_0 spare_067_buf_0 spare_067_flop_0 spare_067_flop_1 spare_067_inv_0 spare_067_inv_1 spare_067_mux2_0 spare_067_mux2_1 spare_067_nand2_0 spare_067_nor2_0 spare_067_or2_0 spare_067_tiehigh_0 spare_067_tielow_0 spare_067_tielow_1 spare_067_tielow_2 spare_067_xor2_0
spare_068,739.65,1307.99,spare_068_and2_0 spare_068_aoi21_0 spare_068_buf_0 spare_068_flop_0 spare_068_flop_1 spare_068_inv_0 spare_068_inv_1 spare_068_mux2_0 spare_068_mux2_1 spare_068_nand2_0 spare_068_nor2_0 spare_068_or2_0 spare_068_tiehigh_0 spare_068_tielow_0 spare_068_tielow_1 spare_068_tielow_2 spare_068_xor2_0
spare_069,1529.73,1326.89,spare_069_and2_0 spare_069_aoi21_0 spare_069_buf_0 spare_069_flop_0 spare_069_flop_1 spare_069_inv_0 spare_069_inv_1 spare_069_mux2_0 spare_069_mux2_1 spare_069_nand2_0 spare_069_nor2_0 spare_069_or2_0 spare_069_tiehigh_0 spare_069_tielow_0 spare_069_tielow_1 spare_069_tielow_2 spare_069_xor2_0
spare_070,179.97,1338.23,spare_070_and2_0 spare_070_aoi21_0 spare_070_buf_0 spare_070_flop_0 spare_070_flop_1 spare_070_inv_0 spare_070_inv_1 spare_070_mux2_0 spare_070_mux2_1 spare_070_nand2_0 spare_070_nor2_0 spare_070_or2_0 spare_070_tiehigh_0 spare_070_tielow_0 spare_070_tielow_1 spare_070_tielow_2 spare_070_xor2_0
spare_071,589.89,1338.23,spare_071_and2_0 spare_071_aoi21_0 spare_071_buf_0 spare_071_flop_0 spare_071_flop_1 spare_071_inv_0 spare_071_inv_1 spare_071_mux2_0 spare_071_mux2_1 spare_071_nand2_0 spare_071_nor2_0 spare_071_or2_0 spare_071_tiehigh_0 spare_071_tielow_0 spare_071_tielow_1 spare_071_tielow_2 spare_071_xor2_0
spare_072,989.73,1364.69,spare_072_and2_0 spare_072_aoi21_0 spare_072_buf_0 spare_072_flop_0 spare_072_flop_1 spare_072_inv_0 spare_072_inv_1 spare_072_mux2_0 spare_072_mux2_1 spare_072_nand2_0 spare_072_nor2_0 spare_072_or2_0 spare_072_tiehigh_0 spare_072_tielow_0 spare_072_tielow_1 spare_072_tielow_2 spare_072_xor2_0
spare_073,1169.73,1387.37,spare_073_and2_0 spare_073_aoi21_0 spare_073_buf_0 spare_073_flop_0 spare_073_flop_1 spare_073_inv_0 spare_073_inv_1 spare_073_mux2_0 spare_073_mux2_1 spare_073_nand2_0 spare_073_nor2_0 spare_073_or2_0 spare_073_tiehigh_0 spare_073_tielow_0 spare_073_tielow_1 spare_073_tielow_2 spare_073_xor2_0
spare_074,2399.97,1394.93,spare_074_and2_0 spare_074_aoi21_0 spare_074_buf_0 spare_074_flop_0 spare_074_flop_1 spare_074_inv_0 spare_074_inv_1 spare_074_mux2_0 spare_074_mux2_1 spare_074_nand2_0 spare_074_nor2_0 spare_074_or2_0 spare_074_tiehigh_0 spare_074_tielow_0 spare_074_tielow_1 spare_074_tielow_2 spare_074_xor2_0
spare_075,849.57,1406.27,spare_075_and2_0 spare_075_aoi21_0 spare_075_buf_0 spare_075_flop_0 spare_075_flop_1 spare_075_inv_0 spare_075_inv_1 spare_075_mux2_0 spare_075_mux2_1 spare_075_nand2_0 spare_075_nor2_0 spare_075_or2_0 spare_075_tiehigh_0 spare_075_tielow_0 spare_075_tielow_1 spare_075_tielow_2 spare_075_xor2_0
spare_076,1399.65,1417.61,spare_076_and2_0 spare_076_aoi21_0 spare_076_buf_0 spare_076_flop_0 spare_076_flop_1 spare_076_inv_0 spare_076_inv_1 spare_076_mux2_0 spare_076_mux2_1 spare_076_nand2_0 spare_076_nor2_0 spare_076_or2_0 spare_076_tiehigh_0 spare_076_tielow_0 spare_076_tielow_1 spare_076_tielow_2 spare_076_xor2_0
spare_077,1699.65,1417.61,spare_077_and2_0 spare_077_aoi21_0 spare_077_buf_0 spare_077_flop_0 spare_077_flop_1 spare_077_inv_0 spare_077_inv_1 spare_077_mux2_0 spare_077_mux2_1 spare_077_nand2_0 spare_077_nor2_0 spare_077_or2_0 spare_077_tiehigh_0 spare_077_tielow_0 spare_077_tielow_1 spare_077_tielow_2 spare_077_xor2_0
spare_078,1869.57,1417.61,spare_078_and2_0 spare_078_aoi21_0 spare_078_buf_0 spare_078_flop_0 spare_078_flop_1 spare_078_inv_0 spare_078_inv_1 spare_078_mux2_0 spare_078_mux2_1 spare_078_nand2_0 spare_078_nor2_0 spare_078_or2_0 spare_078_tiehigh_0 spare_078_tielow_0 spare_078_tielow_1 spare_078_tielow_2 spare_078_xor2_0
spare_079,2019.81,1417.61,spare_079_and2_0 spare_079_aoi21_0 spare_079_buf_0 spare_079_flop_0 spare_079_flop_1 spare_079_inv_0 spare_079_inv_1 spare_079_mux2_0 spare_079_mux2_1 spare_079_nand2_0 spare_079_nor2_0 spare_079_or2_0 spare_079_tiehigh_0 spare_079_tielow_0 spare_079_tielow_1 spare_079_tielow_2 spare_079_xor2_0
spare_080,2159.97,1425.17,spare_080_and2_0 spare_080_aoi21_0 spare_080_buf_0 spare_080_flop_0 spare_080_flop_1 spare_080_inv_0 spare_080_inv_1 spare_080_mux2_0 spare_080_mux2_1 spare_080_nand2_0 spare_080_nor2_0 spare_080_or2_0 spare_080_tiehigh_0 spare_080_tielow_0 spare_080_tielow_1 spare_080_tielow_2 spare_080_xor2_0
spare_081,1269.57,1515.89,spare_081_and2_0 spare_081_aoi21_0 spare_081_buf_0 spare_081_flop_0 spare_081_flop_1 spare_081_inv_0 spare_081_inv_1 spare_081_mux2_0 spare_081_mux2_1 spare_081_nand2_0 spare_081_nor2_0 spare_081_or2_0 spare_081_tiehigh_0 spare_081_tielow_0 spare_081_tielow_1 spare_081_tielow_2 spare_081_xor2_0
spare_082,1499.97,1527.23,spare_082_and2_0 spare_082_aoi21_0 spare_082_buf_0 spare_082_flop_0 spare_082_flop_1 spare_082_inv_0 spare_082_inv_1 spare_082_mux2_0 spare_082_mux2_1 spare_082_nand2_0 spare_082_nor2_0 spare_082_or2_0 spare_082_tiehigh_0 spare_082_tielow_0 spare_082_tielow_1 spare_082_tielow_2 spare_082_xor2_0
