# Feed points of the static drop check, written by scripts/power_sources.py
# from the routed DEF; do not edit by hand

[power.sources]
VDD = [
  ["TopMetal1", 61.48, 161.12],
  ["TopMetal1", 61.48, 461.12],
  ["TopMetal1", 61.48, 761.12],
  ["TopMetal1", 61.48, 1061.12],
  ["TopMetal1", 137.08, 161.12],
  ["TopMetal1", 137.08, 461.12],
  ["TopMetal1", 137.08, 761.12],
  ["TopMetal1", 137.08, 1061.12],
  ["TopMetal1", 212.68, 161.12],
  ["TopMetal1", 212.68, 461.12],
  ["TopMetal1", 212.68, 761.12],
  ["TopMetal1", 212.68, 1061.12],
  ["TopMetal1", 288.28, 161.12],
  ["TopMetal1", 288.28, 461.12],
  ["TopMetal1", 288.28, 761.12],
  ["TopMetal1", 288.28, 1061.12],
  ["TopMetal1", 363.88, 161.12],
  ["TopMetal1", 363.88, 461.12],
  ["TopMetal1", 363.88, 761.12],
  ["TopMetal1", 363.88, 1061.12],
  ["TopMetal1", 439.48, 161.12],
  ["TopMetal1", 439.48, 461.12],
  ["TopMetal1", 439.48, 761.12],
  ["TopMetal1", 439.48, 1061.12],
  ["TopMetal1", 515.08, 161.12],
  ["TopMetal1", 515.08, 461.12],
  ["TopMetal1", 515.08, 761.12],
  ["TopMetal1", 515.08, 1061.12],
  ["TopMetal1", 590.68, 161.12],
  ["TopMetal1", 590.68, 461.12],
  ["TopMetal1", 590.68, 761.12],
  ["TopMetal1", 590.68, 1061.12],
  ["TopMetal1", 666.28, 161.12],
  ["TopMetal1", 666.28, 461.12],
  ["TopMetal1", 666.28, 761.12],
  ["TopMetal1", 666.28, 1061.12],
  ["TopMetal1", 741.88, 161.12],
  ["TopMetal1", 741.88, 461.12],
  ["TopMetal1", 741.88, 761.12],
  ["TopMetal1", 741.88, 1061.12],
  ["TopMetal1", 817.48, 161.12],
  ["TopMetal1", 817.48, 461.12],
  ["TopMetal1", 817.48, 761.12],
  ["TopMetal1", 817.48, 1061.12],
  ["TopMetal1", 893.08, 161.12],
  ["TopMetal1", 893.08, 461.12],
  ["TopMetal1", 893.08, 761.12],
  ["TopMetal1", 893.08, 1061.12],
  ["TopMetal1", 968.68, 161.12],
  ["TopMetal1", 968.68, 461.12],
  ["TopMetal1", 968.68, 761.12],
  ["TopMetal1", 968.68, 1061.12],
  ["TopMetal1", 1044.28, 161.12],
  ["TopMetal1", 1044.28, 461.12],
  ["TopMetal1", 1044.28, 761.12],
  ["TopMetal1", 1044.28, 1061.12],
  ["TopMetal1", 1119.88, 161.12],
  ["TopMetal1", 1119.88, 461.12],
  ["TopMetal1", 1119.88, 761.12],
  ["TopMetal1", 1119.88, 1061.12],
  ["TopMetal1", 1195.48, 161.12],
  ["TopMetal1", 1195.48, 461.12],
  ["TopMetal1", 1195.48, 761.12],
  ["TopMetal1", 1195.48, 1061.12],
  ["TopMetal1", 1271.08, 161.12],
  ["TopMetal1", 1271.08, 461.12],
  ["TopMetal1", 1271.08, 761.12],
  ["TopMetal1", 1271.08, 1061.12],
  ["TopMetal1", 1346.68, 161.12],
  ["TopMetal1", 1346.68, 461.12],
  ["TopMetal1", 1346.68, 761.12],
  ["TopMetal1", 1346.68, 1061.12],
  ["TopMetal1", 1422.28, 161.12],
  ["TopMetal1", 1422.28, 461.12],
  ["TopMetal1", 1422.28, 761.12],
  ["TopMetal1", 1422.28, 1061.12],
  ["TopMetal1", 1497.88, 161.12],
  ["TopMetal1", 1497.88, 461.12],
  ["TopMetal1", 1497.88, 761.12],
  ["TopMetal1", 1497.88, 1061.12],
  ["TopMetal1", 1573.48, 161.12],
  ["TopMetal1", 1573.48, 461.12],
  ["TopMetal1", 1573.48, 761.12],
  ["TopMetal1", 1573.48, 1061.12],
  ["TopMetal1", 1649.08, 161.12],
  ["TopMetal1", 1649.08, 461.12],
  ["TopMetal1", 1649.08, 761.12],
  ["TopMetal1", 1649.08, 1061.12],
  ["TopMetal1", 1724.68, 161.12],
  ["TopMetal1", 1724.68, 461.12],
  ["TopMetal1", 1724.68, 761.12],
  ["TopMetal1", 1724.68, 1061.12],
]
VSS = [
  ["TopMetal1", 23.68, 311.12],
  ["TopMetal1", 23.68, 611.12],
  ["TopMetal1", 23.68, 911.12],
  ["TopMetal1", 23.68, 1211.12],
  ["TopMetal1", 99.28, 311.12],
  ["TopMetal1", 99.28, 611.12],
  ["TopMetal1", 99.28, 911.12],
  ["TopMetal1", 99.28, 1211.12],
  ["TopMetal1", 174.88, 311.12],
  ["TopMetal1", 174.88, 611.12],
  ["TopMetal1", 174.88, 911.12],
  ["TopMetal1", 174.88, 1211.12],
  ["TopMetal1", 250.48, 311.12],
  ["TopMetal1", 250.48, 611.12],
  ["TopMetal1", 250.48, 911.12],
  ["TopMetal1", 250.48, 1211.12],
  ["TopMetal1", 326.08, 311.12],
  ["TopMetal1", 326.08, 611.12],
  ["TopMetal1", 326.08, 911.12],
  ["TopMetal1", 326.08, 1211.12],
  ["TopMetal1", 401.68, 311.12],
  ["TopMetal1", 401.68, 611.12],
  ["TopMetal1", 401.68, 911.12],
  ["TopMetal1", 401.68, 1211.12],
  ["TopMetal1", 477.28, 311.12],
  ["TopMetal1", 477.28, 611.12],
  ["TopMetal1", 477.28, 911.12],
  ["TopMetal1", 477.28, 1211.12],
  ["TopMetal1", 552.88, 311.12],
  ["TopMetal1", 552.88, 611.12],
  ["TopMetal1", 552.88, 911.12],
  ["TopMetal1", 552.88, 1211.12],
  ["TopMetal1", 628.48, 311.12],
  ["TopMetal1", 628.48, 611.12],
  ["TopMetal1", 628.48, 911.12],
  ["TopMetal1", 628.48, 1211.12],
  ["TopMetal1", 704.08, 311.12],
  ["TopMetal1", 704.08, 611.12],
  ["TopMetal1", 704.08, 911.12],
  ["TopMetal1", 704.08, 1211.12],
  ["TopMetal1", 779.68, 311.12],
  ["TopMetal1", 779.68, 611.12],
  ["TopMetal1", 779.68, 911.12],
  ["TopMetal1", 779.68, 1211.12],
  ["TopMetal1", 855.28, 311.12],
  ["TopMetal1", 855.28, 611.12],
  ["TopMetal1", 855.28, 911.12],
  ["TopMetal1", 855.28, 1211.12],
  ["TopMetal1", 930.88, 311.12],
  ["TopMetal1", 930.88, 611.12],
  ["TopMetal1", 930.88, 911.12],
  ["TopMetal1", 930.88, 1211.12],
  ["TopMetal1", 1006.48, 311.12],
  ["TopMetal1", 1006.48, 611.12],
  ["TopMetal1", 1006.48, 911.12],
  ["TopMetal1", 1006.48, 1211.12],
  ["TopMetal1", 1082.08, 311.12],
  ["TopMetal1", 1082.08, 611.12],
  ["TopMetal1", 1082.08, 911.12],
  ["TopMetal1", 1082.08, 1211.12],
  ["TopMetal1", 1157.68, 311.12],
  ["TopMetal1", 1157.68, 611.12],
  ["TopMetal1", 1157.68, 911.12],
  ["TopMetal1", 1157.68, 1211.12],
  ["TopMetal1", 1233.28, 311.12],
  ["TopMetal1", 1233.28, 611.12],
  ["TopMetal1", 1233.28, 911.12],
  ["TopMetal1", 1233.28, 1211.12],
  ["TopMetal1", 1308.88, 311.12],
  ["TopMetal1", 1308.88, 611.12],
  ["TopMetal1", 1308.88, 911.12],
  ["TopMetal1", 1308.88, 1211.12],
  ["TopMetal1", 1384.48, 311.12],
  ["TopMetal1", 1384.48, 611.12],
  ["TopMetal1", 1384.48, 911.12],
  ["TopMetal1", 1384.48, 1211.12],
  ["TopMetal1", 1460.08, 311.12],
  ["TopMetal1", 1460.08, 611.12],
  ["TopMetal1", 1460.08, 911.12],
  ["TopMetal1", 1460.08, 1211.12],
  ["TopMetal1", 1535.68, 311.12],
  ["TopMetal1", 1535.68, 611.12],
  ["TopMetal1", 1535.68, 911.12],
  ["TopMetal1", 1535.68, 1211.12],
  ["TopMetal1", 1611.28, 311.12],
  ["TopMetal1", 1611.28, 611.12],
  ["TopMetal1", 1611.28, 911.12],
  ["TopMetal1", 1611.28, 1211.12],
  ["TopMetal1", 1686.88, 311.12],
  ["TopMetal1", 1686.88, 611.12],
  ["TopMetal1", 1686.88, 911.12],
  ["TopMetal1", 1686.88, 1211.12],
]
