# ==============================================================================
# rake_cluster.sources.toml
# Feed points of the partition, from make power-sources
# ==============================================================================

# The top's TopMetal2 straps join the TopMetal1 straps through vias at these
# points, the same in all 4 copies.

[power]
sources.VDD = [
  ["TopMetal1", 61.480, 50.000],
  ["TopMetal1", 61.480, 110.000],
  ["TopMetal1", 61.480, 170.000],
  ["TopMetal1", 61.480, 230.000],
  ["TopMetal1", 61.480, 290.000],
  ["TopMetal1", 61.480, 350.000],
  ["TopMetal1", 61.480, 410.000],
  ["TopMetal1", 61.480, 470.000],
  ["TopMetal1", 61.480, 530.000],
  ["TopMetal1", 61.480, 590.000],
  ["TopMetal1", 61.480, 650.000],
  ["TopMetal1", 61.480, 710.000],
  ["TopMetal1", 61.480, 770.000],
  ["TopMetal1", 61.480, 830.000],
  ["TopMetal1", 61.480, 890.000],
  ["TopMetal1", 61.480, 950.000],
  ["TopMetal1", 61.480, 1010.000],
  ["TopMetal1", 61.480, 1070.000],
  ["TopMetal1", 61.480, 1129.815],
  ["TopMetal1", 137.080, 50.000],
  ["TopMetal1", 137.080, 110.000],
  ["TopMetal1", 137.080, 170.000],
  ["TopMetal1", 137.080, 230.000],
  ["TopMetal1", 137.080, 290.000],
  ["TopMetal1", 137.080, 350.000],
  ["TopMetal1", 137.080, 410.000],
  ["TopMetal1", 137.080, 470.000],
  ["TopMetal1", 137.080, 530.000],
  ["TopMetal1", 137.080, 590.000],
  ["TopMetal1", 137.080, 650.000],
  ["TopMetal1", 137.080, 710.000],
  ["TopMetal1", 137.080, 770.000],
  ["TopMetal1", 137.080, 830.000],
  ["TopMetal1", 137.080, 890.000],
  ["TopMetal1", 137.080, 950.000],
  ["TopMetal1", 137.080, 1010.000],
  ["TopMetal1", 137.080, 1070.000],
  ["TopMetal1", 137.080, 1129.815],
  ["TopMetal1", 212.680, 50.000],
  ["TopMetal1", 212.680, 110.000],
  ["TopMetal1", 212.680, 170.000],
  ["TopMetal1", 212.680, 230.000],
  ["TopMetal1", 212.680, 290.000],
  ["TopMetal1", 212.680, 350.000],
  ["TopMetal1", 212.680, 410.000],
  ["TopMetal1", 212.680, 470.000],
  ["TopMetal1", 212.680, 530.000],
  ["TopMetal1", 212.680, 590.000],
  ["TopMetal1", 212.680, 650.000],
  ["TopMetal1", 212.680, 710.000],
  ["TopMetal1", 212.680, 770.000],
  ["TopMetal1", 212.680, 830.000],
  ["TopMetal1", 212.680, 890.000],
  ["TopMetal1", 212.680, 950.000],
  ["TopMetal1", 212.680, 1010.000],
  ["TopMetal1", 212.680, 1070.000],
  ["TopMetal1", 212.680, 1129.815],
  ["TopMetal1", 288.280, 50.000],
  ["TopMetal1", 288.280, 110.000],
  ["TopMetal1", 288.280, 170.000],
  ["TopMetal1", 288.280, 230.000],
  ["TopMetal1", 288.280, 290.000],
  ["TopMetal1", 288.280, 350.000],
  ["TopMetal1", 288.280, 410.000],
  ["TopMetal1", 288.280, 470.000],
  ["TopMetal1", 288.280, 530.000],
  ["TopMetal1", 288.280, 590.000],
  ["TopMetal1", 288.280, 650.000],
  ["TopMetal1", 288.280, 710.000],
  ["TopMetal1", 288.280, 770.000],
  ["TopMetal1", 288.280, 830.000],
  ["TopMetal1", 288.280, 890.000],
  ["TopMetal1", 288.280, 950.000],
  ["TopMetal1", 288.280, 1010.000],
  ["TopMetal1", 288.280, 1070.000],
  ["TopMetal1", 288.280, 1129.815],
  ["TopMetal1", 363.880, 50.000],
  ["TopMetal1", 363.880, 110.000],
  ["TopMetal1", 363.880, 170.000],
  ["TopMetal1", 363.880, 230.000],
  ["TopMetal1", 363.880, 290.000],
  ["TopMetal1", 363.880, 350.000],
  ["TopMetal1", 363.880, 410.000],
  ["TopMetal1", 363.880, 470.000],
  ["TopMetal1", 363.880, 530.000],
  ["TopMetal1", 363.880, 590.000],
  ["TopMetal1", 363.880, 650.000],
  ["TopMetal1", 363.880, 710.000],
  ["TopMetal1", 363.880, 770.000],
  ["TopMetal1", 363.880, 830.000],
  ["TopMetal1", 363.880, 890.000],
  ["TopMetal1", 363.880, 950.000],
  ["TopMetal1", 363.880, 1010.000],
  ["TopMetal1", 363.880, 1070.000],
  ["TopMetal1", 363.880, 1129.815],
  ["TopMetal1", 439.480, 50.000],
  ["TopMetal1", 439.480, 110.000],
  ["TopMetal1", 439.480, 170.000],
  ["TopMetal1", 439.480, 230.000],
  ["TopMetal1", 439.480, 290.000],
  ["TopMetal1", 439.480, 350.000],
  ["TopMetal1", 439.480, 410.000],
  ["TopMetal1", 439.480, 470.000],
  ["TopMetal1", 439.480, 530.000],
  ["TopMetal1", 439.480, 590.000],
  ["TopMetal1", 439.480, 650.000],
  ["TopMetal1", 439.480, 710.000],
  ["TopMetal1", 439.480, 770.000],
  ["TopMetal1", 439.480, 830.000],
  ["TopMetal1", 439.480, 890.000],
  ["TopMetal1", 439.480, 950.000],
  ["TopMetal1", 439.480, 1010.000],
  ["TopMetal1", 439.480, 1070.000],
  ["TopMetal1", 439.480, 1129.815],
  ["TopMetal1", 515.080, 50.000],
  ["TopMetal1", 515.080, 110.000],
  ["TopMetal1", 515.080, 170.000],
  ["TopMetal1", 515.080, 230.000],
  ["TopMetal1", 515.080, 290.000],
  ["TopMetal1", 515.080, 350.000],
  ["TopMetal1", 515.080, 410.000],
  ["TopMetal1", 515.080, 470.000],
  ["TopMetal1", 515.080, 530.000],
  ["TopMetal1", 515.080, 590.000],
  ["TopMetal1", 515.080, 650.000],
  ["TopMetal1", 515.080, 710.000],
  ["TopMetal1", 515.080, 770.000],
  ["TopMetal1", 515.080, 830.000],
  ["TopMetal1", 515.080, 890.000],
  ["TopMetal1", 515.080, 950.000],
  ["TopMetal1", 515.080, 1010.000],
  ["TopMetal1", 515.080, 1070.000],
  ["TopMetal1", 515.080, 1129.815],
  ["TopMetal1", 590.680, 50.000],
  ["TopMetal1", 590.680, 110.000],
  ["TopMetal1", 590.680, 170.000],
  ["TopMetal1", 590.680, 230.000],
  ["TopMetal1", 590.680, 290.000],
  ["TopMetal1", 590.680, 350.000],
  ["TopMetal1", 590.680, 410.000],
  ["TopMetal1", 590.680, 470.000],
  ["TopMetal1", 590.680, 530.000],
  ["TopMetal1", 590.680, 590.000],
  ["TopMetal1", 590.680, 650.000],
  ["TopMetal1", 590.680, 710.000],
  ["TopMetal1", 590.680, 770.000],
  ["TopMetal1", 590.680, 830.000],
  ["TopMetal1", 590.680, 890.000],
  ["TopMetal1", 590.680, 950.000],
  ["TopMetal1", 590.680, 1010.000],
  ["TopMetal1", 590.680, 1070.000],
  ["TopMetal1", 590.680, 1129.815],
  ["TopMetal1", 666.280, 50.000],
  ["TopMetal1", 666.280, 110.000],
  ["TopMetal1", 666.280, 170.000],
  ["TopMetal1", 666.280, 230.000],
  ["TopMetal1", 666.280, 290.000],
  ["TopMetal1", 666.280, 350.000],
  ["TopMetal1", 666.280, 410.000],
  ["TopMetal1", 666.280, 470.000],
  ["TopMetal1", 666.280, 530.000],
  ["TopMetal1", 666.280, 590.000],
  ["TopMetal1", 666.280, 650.000],
  ["TopMetal1", 666.280, 710.000],
  ["TopMetal1", 666.280, 770.000],
  ["TopMetal1", 666.280, 830.000],
  ["TopMetal1", 666.280, 890.000],
  ["TopMetal1", 666.280, 950.000],
  ["TopMetal1", 666.280, 1010.000],
  ["TopMetal1", 666.280, 1070.000],
  ["TopMetal1", 666.280, 1129.815],
  ["TopMetal1", 741.880, 50.000],
  ["TopMetal1", 741.880, 110.000],
  ["TopMetal1", 741.880, 170.000],
  ["TopMetal1", 741.880, 230.000],
  ["TopMetal1", 741.880, 290.000],
  ["TopMetal1", 741.880, 350.000],
  ["TopMetal1", 741.880, 410.000],
  ["TopMetal1", 741.880, 470.000],
  ["TopMetal1", 741.880, 530.000],
  ["TopMetal1", 741.880, 590.000],
  ["TopMetal1", 741.880, 650.000],
  ["TopMetal1", 741.880, 710.000],
  ["TopMetal1", 741.880, 770.000],
  ["TopMetal1", 741.880, 830.000],
  ["TopMetal1", 741.880, 890.000],
  ["TopMetal1", 741.880, 950.000],
  ["TopMetal1", 741.880, 1010.000],
  ["TopMetal1", 741.880, 1070.000],
  ["TopMetal1", 741.880, 1129.815],
  ["TopMetal1", 817.480, 50.000],
  ["TopMetal1", 817.480, 110.000],
  ["TopMetal1", 817.480, 170.000],
  ["TopMetal1", 817.480, 230.000],
  ["TopMetal1", 817.480, 290.000],
  ["TopMetal1", 817.480, 350.000],
  ["TopMetal1", 817.480, 410.000],
  ["TopMetal1", 817.480, 470.000],
  ["TopMetal1", 817.480, 530.000],
  ["TopMetal1", 817.480, 590.000],
  ["TopMetal1", 817.480, 650.000],
  ["TopMetal1", 817.480, 710.000],
  ["TopMetal1", 817.480, 770.000],
  ["TopMetal1", 817.480, 830.000],
  ["TopMetal1", 817.480, 890.000],
  ["TopMetal1", 817.480, 950.000],
  ["TopMetal1", 817.480, 1010.000],
  ["TopMetal1", 817.480, 1070.000],
  ["TopMetal1", 817.480, 1129.815],
  ["TopMetal1", 893.080, 50.000],
  ["TopMetal1", 893.080, 110.000],
  ["TopMetal1", 893.080, 170.000],
  ["TopMetal1", 893.080, 230.000],
  ["TopMetal1", 893.080, 290.000],
  ["TopMetal1", 893.080, 350.000],
  ["TopMetal1", 893.080, 410.000],
  ["TopMetal1", 893.080, 470.000],
  ["TopMetal1", 893.080, 530.000],
  ["TopMetal1", 893.080, 590.000],
  ["TopMetal1", 893.080, 650.000],
  ["TopMetal1", 893.080, 710.000],
  ["TopMetal1", 893.080, 770.000],
  ["TopMetal1", 893.080, 830.000],
  ["TopMetal1", 893.080, 890.000],
  ["TopMetal1", 893.080, 950.000],
  ["TopMetal1", 893.080, 1010.000],
  ["TopMetal1", 893.080, 1070.000],
  ["TopMetal1", 893.080, 1129.815],
]
sources.VSS = [
  ["TopMetal1", 23.680, 20.000],
  ["TopMetal1", 23.680, 80.000],
  ["TopMetal1", 23.680, 140.000],
  ["TopMetal1", 23.680, 200.000],
  ["TopMetal1", 23.680, 260.000],
  ["TopMetal1", 23.680, 320.000],
  ["TopMetal1", 23.680, 380.000],
  ["TopMetal1", 23.680, 440.000],
  ["TopMetal1", 23.680, 500.000],
  ["TopMetal1", 23.680, 560.000],
  ["TopMetal1", 23.680, 620.000],
  ["TopMetal1", 23.680, 680.000],
  ["TopMetal1", 23.680, 740.000],
  ["TopMetal1", 23.680, 800.000],
  ["TopMetal1", 23.680, 860.000],
  ["TopMetal1", 23.680, 920.000],
  ["TopMetal1", 23.680, 980.000],
  ["TopMetal1", 23.680, 1040.000],
  ["TopMetal1", 23.680, 1100.000],
  ["TopMetal1", 99.280, 20.000],
  ["TopMetal1", 99.280, 80.000],
  ["TopMetal1", 99.280, 140.000],
  ["TopMetal1", 99.280, 200.000],
  ["TopMetal1", 99.280, 260.000],
  ["TopMetal1", 99.280, 320.000],
  ["TopMetal1", 99.280, 380.000],
  ["TopMetal1", 99.280, 440.000],
  ["TopMetal1", 99.280, 500.000],
  ["TopMetal1", 99.280, 560.000],
  ["TopMetal1", 99.280, 620.000],
  ["TopMetal1", 99.280, 680.000],
  ["TopMetal1", 99.280, 740.000],
  ["TopMetal1", 99.280, 800.000],
  ["TopMetal1", 99.280, 860.000],
  ["TopMetal1", 99.280, 920.000],
  ["TopMetal1", 99.280, 980.000],
  ["TopMetal1", 99.280, 1040.000],
  ["TopMetal1", 99.280, 1100.000],
  ["TopMetal1", 174.880, 20.000],
  ["TopMetal1", 174.880, 80.000],
  ["TopMetal1", 174.880, 140.000],
  ["TopMetal1", 174.880, 200.000],
  ["TopMetal1", 174.880, 260.000],
  ["TopMetal1", 174.880, 320.000],
  ["TopMetal1", 174.880, 380.000],
  ["TopMetal1", 174.880, 440.000],
  ["TopMetal1", 174.880, 500.000],
  ["TopMetal1", 174.880, 560.000],
  ["TopMetal1", 174.880, 620.000],
  ["TopMetal1", 174.880, 680.000],
  ["TopMetal1", 174.880, 740.000],
  ["TopMetal1", 174.880, 800.000],
  ["TopMetal1", 174.880, 860.000],
  ["TopMetal1", 174.880, 920.000],
  ["TopMetal1", 174.880, 980.000],
  ["TopMetal1", 174.880, 1040.000],
  ["TopMetal1", 174.880, 1100.000],
  ["TopMetal1", 250.480, 20.000],
  ["TopMetal1", 250.480, 80.000],
  ["TopMetal1", 250.480, 140.000],
  ["TopMetal1", 250.480, 200.000],
  ["TopMetal1", 250.480, 260.000],
  ["TopMetal1", 250.480, 320.000],
  ["TopMetal1", 250.480, 380.000],
  ["TopMetal1", 250.480, 440.000],
  ["TopMetal1", 250.480, 500.000],
  ["TopMetal1", 250.480, 560.000],
  ["TopMetal1", 250.480, 620.000],
  ["TopMetal1", 250.480, 680.000],
  ["TopMetal1", 250.480, 740.000],
  ["TopMetal1", 250.480, 800.000],
  ["TopMetal1", 250.480, 860.000],
  ["TopMetal1", 250.480, 920.000],
  ["TopMetal1", 250.480, 980.000],
  ["TopMetal1", 250.480, 1040.000],
  ["TopMetal1", 250.480, 1100.000],
  ["TopMetal1", 326.080, 20.000],
  ["TopMetal1", 326.080, 80.000],
  ["TopMetal1", 326.080, 140.000],
  ["TopMetal1", 326.080, 200.000],
  ["TopMetal1", 326.080, 260.000],
  ["TopMetal1", 326.080, 320.000],
  ["TopMetal1", 326.080, 380.000],
  ["TopMetal1", 326.080, 440.000],
  ["TopMetal1", 326.080, 500.000],
  ["TopMetal1", 326.080, 560.000],
  ["TopMetal1", 326.080, 620.000],
  ["TopMetal1", 326.080, 680.000],
  ["TopMetal1", 326.080, 740.000],
  ["TopMetal1", 326.080, 800.000],
  ["TopMetal1", 326.080, 860.000],
  ["TopMetal1", 326.080, 920.000],
  ["TopMetal1", 326.080, 980.000],
  ["TopMetal1", 326.080, 1040.000],
  ["TopMetal1", 326.080, 1100.000],
  ["TopMetal1", 401.680, 20.000],
  ["TopMetal1", 401.680, 80.000],
  ["TopMetal1", 401.680, 140.000],
  ["TopMetal1", 401.680, 200.000],
  ["TopMetal1", 401.680, 260.000],
  ["TopMetal1", 401.680, 320.000],
  ["TopMetal1", 401.680, 380.000],
  ["TopMetal1", 401.680, 440.000],
  ["TopMetal1", 401.680, 500.000],
  ["TopMetal1", 401.680, 560.000],
  ["TopMetal1", 401.680, 620.000],
  ["TopMetal1", 401.680, 680.000],
  ["TopMetal1", 401.680, 740.000],
  ["TopMetal1", 401.680, 800.000],
  ["TopMetal1", 401.680, 860.000],
  ["TopMetal1", 401.680, 920.000],
  ["TopMetal1", 401.680, 980.000],
  ["TopMetal1", 401.680, 1040.000],
  ["TopMetal1", 401.680, 1100.000],
  ["TopMetal1", 477.280, 20.000],
  ["TopMetal1", 477.280, 80.000],
  ["TopMetal1", 477.280, 140.000],
  ["TopMetal1", 477.280, 200.000],
  ["TopMetal1", 477.280, 260.000],
  ["TopMetal1", 477.280, 320.000],
  ["TopMetal1", 477.280, 380.000],
  ["TopMetal1", 477.280, 440.000],
  ["TopMetal1", 477.280, 500.000],
  ["TopMetal1", 477.280, 560.000],
  ["TopMetal1", 477.280, 620.000],
  ["TopMetal1", 477.280, 680.000],
  ["TopMetal1", 477.280, 740.000],
  ["TopMetal1", 477.280, 800.000],
  ["TopMetal1", 477.280, 860.000],
  ["TopMetal1", 477.280, 920.000],
  ["TopMetal1", 477.280, 980.000],
  ["TopMetal1", 477.280, 1040.000],
  ["TopMetal1", 477.280, 1100.000],
  ["TopMetal1", 552.880, 20.000],
  ["TopMetal1", 552.880, 80.000],
  ["TopMetal1", 552.880, 140.000],
  ["TopMetal1", 552.880, 200.000],
  ["TopMetal1", 552.880, 260.000],
  ["TopMetal1", 552.880, 320.000],
  ["TopMetal1", 552.880, 380.000],
  ["TopMetal1", 552.880, 440.000],
  ["TopMetal1", 552.880, 500.000],
  ["TopMetal1", 552.880, 560.000],
  ["TopMetal1", 552.880, 620.000],
  ["TopMetal1", 552.880, 680.000],
  ["TopMetal1", 552.880, 740.000],
  ["TopMetal1", 552.880, 800.000],
  ["TopMetal1", 552.880, 860.000],
  ["TopMetal1", 552.880, 920.000],
  ["TopMetal1", 552.880, 980.000],
  ["TopMetal1", 552.880, 1040.000],
  ["TopMetal1", 552.880, 1100.000],
  ["TopMetal1", 628.480, 20.000],
  ["TopMetal1", 628.480, 80.000],
  ["TopMetal1", 628.480, 140.000],
  ["TopMetal1", 628.480, 200.000],
  ["TopMetal1", 628.480, 260.000],
  ["TopMetal1", 628.480, 320.000],
  ["TopMetal1", 628.480, 380.000],
  ["TopMetal1", 628.480, 440.000],
  ["TopMetal1", 628.480, 500.000],
  ["TopMetal1", 628.480, 560.000],
  ["TopMetal1", 628.480, 620.000],
  ["TopMetal1", 628.480, 680.000],
  ["TopMetal1", 628.480, 740.000],
  ["TopMetal1", 628.480, 800.000],
  ["TopMetal1", 628.480, 860.000],
  ["TopMetal1", 628.480, 920.000],
  ["TopMetal1", 628.480, 980.000],
  ["TopMetal1", 628.480, 1040.000],
  ["TopMetal1", 628.480, 1100.000],
  ["TopMetal1", 704.080, 20.000],
  ["TopMetal1", 704.080, 80.000],
  ["TopMetal1", 704.080, 140.000],
  ["TopMetal1", 704.080, 200.000],
  ["TopMetal1", 704.080, 260.000],
  ["TopMetal1", 704.080, 320.000],
  ["TopMetal1", 704.080, 380.000],
  ["TopMetal1", 704.080, 440.000],
  ["TopMetal1", 704.080, 500.000],
  ["TopMetal1", 704.080, 560.000],
  ["TopMetal1", 704.080, 620.000],
  ["TopMetal1", 704.080, 680.000],
  ["TopMetal1", 704.080, 740.000],
  ["TopMetal1", 704.080, 800.000],
  ["TopMetal1", 704.080, 860.000],
  ["TopMetal1", 704.080, 920.000],
  ["TopMetal1", 704.080, 980.000],
  ["TopMetal1", 704.080, 1040.000],
  ["TopMetal1", 704.080, 1100.000],
  ["TopMetal1", 779.680, 20.000],
  ["TopMetal1", 779.680, 80.000],
  ["TopMetal1", 779.680, 140.000],
  ["TopMetal1", 779.680, 200.000],
  ["TopMetal1", 779.680, 260.000],
  ["TopMetal1", 779.680, 320.000],
  ["TopMetal1", 779.680, 380.000],
  ["TopMetal1", 779.680, 440.000],
  ["TopMetal1", 779.680, 500.000],
  ["TopMetal1", 779.680, 560.000],
  ["TopMetal1", 779.680, 620.000],
  ["TopMetal1", 779.680, 680.000],
  ["TopMetal1", 779.680, 740.000],
  ["TopMetal1", 779.680, 800.000],
  ["TopMetal1", 779.680, 860.000],
  ["TopMetal1", 779.680, 920.000],
  ["TopMetal1", 779.680, 980.000],
  ["TopMetal1", 779.680, 1040.000],
  ["TopMetal1", 779.680, 1100.000],
  ["TopMetal1", 855.280, 20.000],
  ["TopMetal1", 855.280, 80.000],
  ["TopMetal1", 855.280, 140.000],
  ["TopMetal1", 855.280, 200.000],
  ["TopMetal1", 855.280, 260.000],
  ["TopMetal1", 855.280, 320.000],
  ["TopMetal1", 855.280, 380.000],
  ["TopMetal1", 855.280, 440.000],
  ["TopMetal1", 855.280, 500.000],
  ["TopMetal1", 855.280, 560.000],
  ["TopMetal1", 855.280, 620.000],
  ["TopMetal1", 855.280, 680.000],
  ["TopMetal1", 855.280, 740.000],
  ["TopMetal1", 855.280, 800.000],
  ["TopMetal1", 855.280, 860.000],
  ["TopMetal1", 855.280, 920.000],
  ["TopMetal1", 855.280, 980.000],
  ["TopMetal1", 855.280, 1040.000],
  ["TopMetal1", 855.280, 1100.000],
]
