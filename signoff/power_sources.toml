# Feed points at the supply pins, written by flow/pdn.tcl
[power]
sources.VDD = [["M7", 111.120, 0.500], ["M7", 111.120, 183.640], ["M7", 105.360, 0.500], ["M7", 105.360, 183.640], ["M7", 99.600, 0.500], ["M7", 99.600, 183.640], ["M7", 93.840, 0.500], ["M7", 93.840, 183.640], ["M7", 88.080, 0.500], ["M7", 88.080, 183.640], ["M7", 82.320, 0.500], ["M7", 82.320, 183.640], ["M7", 76.560, 0.500], ["M7", 76.560, 183.640], ["M7", 70.800, 0.500], ["M7", 70.800, 183.640], ["M7", 65.040, 0.500], ["M7", 65.040, 183.640], ["M7", 59.280, 0.500], ["M7", 59.280, 183.640], ["M7", 53.520, 0.500], ["M7", 53.520, 183.640], ["M7", 47.760, 0.500], ["M7", 47.760, 183.640], ["M7", 42.000, 0.500], ["M7", 42.000, 183.640], ["M7", 36.240, 0.500], ["M7", 36.240, 183.640], ["M7", 30.480, 0.500], ["M7", 30.480, 183.640], ["M7", 24.720, 0.500], ["M7", 24.720, 183.640], ["M7", 18.960, 0.500], ["M7", 18.960, 183.640], ["M7", 13.200, 0.500], ["M7", 13.200, 183.640], ["M7", 7.440, 0.500], ["M7", 7.440, 183.640], ["M6", 0.500, 180.240], ["M6", 116.248, 180.240], ["M6", 0.500, 174.480], ["M6", 116.248, 174.480], ["M6", 0.500, 168.720], ["M6", 116.248, 168.720], ["M6", 0.500, 162.960], ["M6", 116.248, 162.960], ["M6", 0.500, 157.200], ["M6", 116.248, 157.200], ["M6", 0.500, 151.440], ["M6", 116.248, 151.440], ["M6", 0.500, 145.680], ["M6", 116.248, 145.680], ["M6", 0.500, 139.920], ["M6", 116.248, 139.920], ["M6", 0.500, 134.160], ["M6", 116.248, 134.160], ["M6", 0.500, 128.400], ["M6", 116.248, 128.400], ["M6", 0.500, 122.640], ["M6", 116.248, 122.640], ["M6", 0.500, 116.880], ["M6", 116.248, 116.880], ["M6", 0.500, 111.120], ["M6", 116.248, 111.120], ["M6", 0.500, 105.360], ["M6", 116.248, 105.360], ["M6", 0.500, 99.600], ["M6", 116.248, 99.600], ["M6", 0.500, 93.840], ["M6", 116.248, 93.840], ["M6", 0.500, 88.080], ["M6", 116.248, 88.080], ["M6", 0.500, 82.320], ["M6", 116.248, 82.320], ["M6", 0.500, 76.560], ["M6", 116.248, 76.560], ["M6", 0.500, 70.800], ["M6", 116.248, 70.800], ["M6", 0.500, 65.040], ["M6", 116.248, 65.040], ["M6", 0.500, 59.280], ["M6", 116.248, 59.280], ["M6", 0.500, 53.520], ["M6", 116.248, 53.520], ["M6", 0.500, 47.760], ["M6", 116.248, 47.760], ["M6", 0.500, 42.000], ["M6", 116.248, 42.000], ["M6", 0.500, 36.240], ["M6", 116.248, 36.240], ["M6", 0.500, 30.480], ["M6", 116.248, 30.480], ["M6", 0.500, 24.720], ["M6", 116.248, 24.720], ["M6", 0.500, 18.960], ["M6", 116.248, 18.960], ["M6", 0.500, 13.200], ["M6", 116.248, 13.200], ["M6", 0.500, 7.440], ["M6", 116.248, 7.440]]
sources.VSS = [["M7", 114.000, 0.500], ["M7", 114.000, 183.640], ["M7", 108.240, 0.500], ["M7", 108.240, 183.640], ["M7", 102.480, 0.500], ["M7", 102.480, 183.640], ["M7", 96.720, 0.500], ["M7", 96.720, 183.640], ["M7", 90.960, 0.500], ["M7", 90.960, 183.640], ["M7", 85.200, 0.500], ["M7", 85.200, 183.640], ["M7", 79.440, 0.500], ["M7", 79.440, 183.640], ["M7", 73.680, 0.500], ["M7", 73.680, 183.640], ["M7", 67.920, 0.500], ["M7", 67.920, 183.640], ["M7", 62.160, 0.500], ["M7", 62.160, 183.640], ["M7", 56.400, 0.500], ["M7", 56.400, 183.640], ["M7", 50.640, 0.500], ["M7", 50.640, 183.640], ["M7", 44.880, 0.500], ["M7", 44.880, 183.640], ["M7", 39.120, 0.500], ["M7", 39.120, 183.640], ["M7", 33.360, 0.500], ["M7", 33.360, 183.640], ["M7", 27.600, 0.500], ["M7", 27.600, 183.640], ["M7", 21.840, 0.500], ["M7", 21.840, 183.640], ["M7", 16.080, 0.500], ["M7", 16.080, 183.640], ["M7", 10.320, 0.500], ["M7", 10.320, 183.640], ["M7", 4.560, 0.500], ["M7", 4.560, 183.640], ["M6", 0.500, 177.360], ["M6", 116.248, 177.360], ["M6", 0.500, 171.600], ["M6", 116.248, 171.600], ["M6", 0.500, 165.840], ["M6", 116.248, 165.840], ["M6", 0.500, 160.080], ["M6", 116.248, 160.080], ["M6", 0.500, 154.320], ["M6", 116.248, 154.320], ["M6", 0.500, 148.560], ["M6", 116.248, 148.560], ["M6", 0.500, 142.800], ["M6", 116.248, 142.800], ["M6", 0.500, 137.040], ["M6", 116.248, 137.040], ["M6", 0.500, 131.280], ["M6", 116.248, 131.280], ["M6", 0.500, 125.520], ["M6", 116.248, 125.520], ["M6", 0.500, 119.760], ["M6", 116.248, 119.760], ["M6", 0.500, 114.000], ["M6", 116.248, 114.000], ["M6", 0.500, 108.240], ["M6", 116.248, 108.240], ["M6", 0.500, 102.480], ["M6", 116.248, 102.480], ["M6", 0.500, 96.720], ["M6", 116.248, 96.720], ["M6", 0.500, 90.960], ["M6", 116.248, 90.960], ["M6", 0.500, 85.200], ["M6", 116.248, 85.200], ["M6", 0.500, 79.440], ["M6", 116.248, 79.440], ["M6", 0.500, 73.680], ["M6", 116.248, 73.680], ["M6", 0.500, 67.920], ["M6", 116.248, 67.920], ["M6", 0.500, 62.160], ["M6", 116.248, 62.160], ["M6", 0.500, 56.400], ["M6", 116.248, 56.400], ["M6", 0.500, 50.640], ["M6", 116.248, 50.640], ["M6", 0.500, 44.880], ["M6", 116.248, 44.880], ["M6", 0.500, 39.120], ["M6", 116.248, 39.120], ["M6", 0.500, 33.360], ["M6", 116.248, 33.360], ["M6", 0.500, 27.600], ["M6", 116.248, 27.600], ["M6", 0.500, 21.840], ["M6", 116.248, 21.840], ["M6", 0.500, 16.080], ["M6", 116.248, 16.080], ["M6", 0.500, 10.320], ["M6", 116.248, 10.320], ["M6", 0.500, 4.560], ["M6", 116.248, 4.560]]
