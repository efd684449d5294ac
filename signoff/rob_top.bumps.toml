# bump footprints of rob_top, written by scripts/bumps.py from the floorplan
[power.sources]
VDD = [
  ["M9", 14.58, 2.98],
  ["M9", 14.58, 6.98],
  ["M9", 14.58, 10.98],
  ["M9", 14.58, 14.98],
  ["M9", 3.78, 2.98],
  ["M9", 3.78, 6.98],
  ["M9", 3.78, 10.98],
  ["M9", 3.78, 14.98],
  ["M9", 14.58, 101.56],
  ["M9", 14.58, 105.56],
  ["M9", 14.58, 109.56],
  ["M9", 14.58, 113.56],
  ["M9", 14.58, 117.56],
  ["M9", 3.78, 101.56],
  ["M9", 3.78, 105.56],
  ["M9", 3.78, 109.56],
  ["M9", 3.78, 113.56],
  ["M9", 3.78, 117.56],
  ["M9", 14.58, 201.56],
  ["M9", 14.58, 205.56],
  ["M9", 14.58, 209.56],
  ["M9", 3.78, 201.56],
  ["M9", 3.78, 205.56],
  ["M9", 3.78, 209.56],
  ["M9", 111.78, 2.98],
  ["M9", 111.78, 6.98],
  ["M9", 111.78, 10.98],
  ["M9", 111.78, 14.98],
  ["M9", 100.98, 2.98],
  ["M9", 100.98, 6.98],
  ["M9", 100.98, 10.98],
  ["M9", 100.98, 14.98],
  ["M9", 111.78, 201.56],
  ["M9", 111.78, 205.56],
  ["M9", 111.78, 209.56],
  ["M9", 100.98, 201.56],
  ["M9", 100.98, 205.56],
  ["M9", 100.98, 209.56],
  ["M9", 208.98, 2.98],
  ["M9", 208.98, 6.98],
  ["M9", 208.98, 10.98],
  ["M9", 208.98, 14.98],
  ["M9", 208.98, 201.56],
  ["M9", 208.98, 205.56],
  ["M9", 208.98, 209.56],
  ["M9", 306.18, 2.98],
  ["M9", 306.18, 6.98],
  ["M9", 306.18, 10.98],
  ["M9", 306.18, 14.98],
  ["M9", 306.18, 201.56],
  ["M9", 306.18, 205.56],
  ["M9", 306.18, 209.56],
  ["M9", 414.18, 2.98],
  ["M9", 414.18, 6.98],
  ["M9", 414.18, 10.98],
  ["M9", 414.18, 14.98],
  ["M9", 403.38, 2.98],
  ["M9", 403.38, 6.98],
  ["M9", 403.38, 10.98],
  ["M9", 403.38, 14.98],
  ["M9", 414.18, 201.56],
  ["M9", 414.18, 205.56],
  ["M9", 414.18, 209.56],
  ["M9", 403.38, 201.56],
  ["M9", 403.38, 205.56],
  ["M9", 403.38, 209.56]
]
VDDR = [
  ["M9", 57.78, 51.56],
  ["M9", 57.78, 55.56],
  ["M9", 57.78, 59.56],
  ["M9", 57.78, 63.56],
  ["M9", 57.78, 67.56],
  ["M9", 57.78, 151.56],
  ["M9", 57.78, 155.56],
  ["M9", 57.78, 159.56],
  ["M9", 57.78, 163.56],
  ["M9", 57.78, 167.56],
  ["M9", 111.78, 101.56],
  ["M9", 111.78, 105.56],
  ["M9", 111.78, 109.56],
  ["M9", 111.78, 113.56],
  ["M9", 111.78, 117.56],
  ["M9", 100.98, 101.56],
  ["M9", 100.98, 105.56],
  ["M9", 100.98, 109.56],
  ["M9", 100.98, 113.56],
  ["M9", 100.98, 117.56],
  ["M9", 165.78, 51.56],
  ["M9", 165.78, 55.56],
  ["M9", 165.78, 59.56],
  ["M9", 165.78, 63.56],
  ["M9", 165.78, 67.56],
  ["M9", 154.98, 51.56],
  ["M9", 154.98, 55.56],
  ["M9", 154.98, 59.56],
  ["M9", 154.98, 63.56],
  ["M9", 154.98, 67.56],
  ["M9", 165.78, 151.56],
  ["M9", 165.78, 155.56],
  ["M9", 165.78, 159.56],
  ["M9", 165.78, 163.56],
  ["M9", 165.78, 167.56],
  ["M9", 154.98, 151.56],
  ["M9", 154.98, 155.56],
  ["M9", 154.98, 159.56],
  ["M9", 154.98, 163.56],
  ["M9", 154.98, 167.56],
  ["M9", 208.98, 101.56],
  ["M9", 208.98, 105.56],
  ["M9", 208.98, 109.56],
  ["M9", 208.98, 113.56],
  ["M9", 208.98, 117.56],
  ["M9", 262.98, 51.56],
  ["M9", 262.98, 55.56],
  ["M9", 262.98, 59.56],
  ["M9", 262.98, 63.56],
  ["M9", 262.98, 67.56],
  ["M9", 252.18, 51.56],
  ["M9", 252.18, 55.56],
  ["M9", 252.18, 59.56],
  ["M9", 252.18, 63.56],
  ["M9", 252.18, 67.56],
  ["M9", 262.98, 151.56],
  ["M9", 262.98, 155.56],
  ["M9", 262.98, 159.56],
  ["M9", 262.98, 163.56],
  ["M9", 262.98, 167.56],
  ["M9", 252.18, 151.56],
  ["M9", 252.18, 155.56],
  ["M9", 252.18, 159.56],
  ["M9", 252.18, 163.56],
  ["M9", 252.18, 167.56],
  ["M9", 306.18, 101.56],
  ["M9", 306.18, 105.56],
  ["M9", 306.18, 109.56],
  ["M9", 306.18, 113.56],
  ["M9", 306.18, 117.56],
  ["M9", 360.18, 51.56],
  ["M9", 360.18, 55.56],
  ["M9", 360.18, 59.56],
  ["M9", 360.18, 63.56],
  ["M9", 360.18, 67.56],
  ["M9", 349.38, 51.56],
  ["M9", 349.38, 55.56],
  ["M9", 349.38, 59.56],
  ["M9", 349.38, 63.56],
  ["M9", 349.38, 67.56],
  ["M9", 360.18, 151.56],
  ["M9", 360.18, 155.56],
  ["M9", 360.18, 159.56],
  ["M9", 360.18, 163.56],
  ["M9", 360.18, 167.56],
  ["M9", 349.38, 151.56],
  ["M9", 349.38, 155.56],
  ["M9", 349.38, 159.56],
  ["M9", 349.38, 163.56],
  ["M9", 349.38, 167.56],
  ["M9", 414.18, 101.56],
  ["M9", 414.18, 105.56],
  ["M9", 414.18, 109.56],
  ["M9", 414.18, 113.56],
  ["M9", 414.18, 117.56],
  ["M9", 403.38, 101.56],
  ["M9", 403.38, 105.56],
  ["M9", 403.38, 109.56],
  ["M9", 403.38, 113.56],
  ["M9", 403.38, 117.56]
]
VSS = [
  ["M9", 9.18, 51.56],
  ["M9", 9.18, 55.56],
  ["M9", 9.18, 59.56],
  ["M9", 9.18, 63.56],
  ["M9", 9.18, 67.56],
  ["M9", 9.18, 151.56],
  ["M9", 9.18, 155.56],
  ["M9", 9.18, 159.56],
  ["M9", 9.18, 163.56],
  ["M9", 9.18, 167.56],
  ["M9", 63.18, 8.38],
  ["M9", 63.18, 12.38],
  ["M9", 63.18, 16.38],
  ["M9", 52.38, 8.38],
  ["M9", 52.38, 12.38],
  ["M9", 52.38, 16.38],
  ["M9", 63.18, 101.56],
  ["M9", 63.18, 105.56],
  ["M9", 63.18, 109.56],
  ["M9", 63.18, 113.56],
  ["M9", 63.18, 117.56],
  ["M9", 52.38, 101.56],
  ["M9", 52.38, 105.56],
  ["M9", 52.38, 109.56],
  ["M9", 52.38, 113.56],
  ["M9", 52.38, 117.56],
  ["M9", 63.18, 201.56],
  ["M9", 63.18, 205.56],
  ["M9", 63.18, 209.56],
  ["M9", 63.18, 213.56],
  ["M9", 52.38, 201.56],
  ["M9", 52.38, 205.56],
  ["M9", 52.38, 209.56],
  ["M9", 52.38, 213.56],
  ["M9", 106.38, 51.56],
  ["M9", 106.38, 55.56],
  ["M9", 106.38, 59.56],
  ["M9", 106.38, 63.56],
  ["M9", 106.38, 67.56],
  ["M9", 106.38, 151.56],
  ["M9", 106.38, 155.56],
  ["M9", 106.38, 159.56],
  ["M9", 106.38, 163.56],
  ["M9", 106.38, 167.56],
  ["M9", 160.38, 8.38],
  ["M9", 160.38, 12.38],
  ["M9", 160.38, 16.38],
  ["M9", 149.58, 8.38],
  ["M9", 149.58, 12.38],
  ["M9", 149.58, 16.38],
  ["M9", 160.38, 101.56],
  ["M9", 160.38, 105.56],
  ["M9", 160.38, 109.56],
  ["M9", 160.38, 113.56],
  ["M9", 160.38, 117.56],
  ["M9", 149.58, 101.56],
  ["M9", 149.58, 105.56],
  ["M9", 149.58, 109.56],
  ["M9", 149.58, 113.56],
  ["M9", 149.58, 117.56],
  ["M9", 160.38, 201.56],
  ["M9", 160.38, 205.56],
  ["M9", 160.38, 209.56],
  ["M9", 160.38, 213.56],
  ["M9", 149.58, 201.56],
  ["M9", 149.58, 205.56],
  ["M9", 149.58, 209.56],
  ["M9", 149.58, 213.56],
  ["M9", 214.38, 51.56],
  ["M9", 214.38, 55.56],
  ["M9", 214.38, 59.56],
  ["M9", 214.38, 63.56],
  ["M9", 214.38, 67.56],
  ["M9", 203.58, 51.56],
  ["M9", 203.58, 55.56],
  ["M9", 203.58, 59.56],
  ["M9", 203.58, 63.56],
  ["M9", 203.58, 67.56],
  ["M9", 214.38, 151.56],
  ["M9", 214.38, 155.56],
  ["M9", 214.38, 159.56],
  ["M9", 214.38, 163.56],
  ["M9", 214.38, 167.56],
  ["M9", 203.58, 151.56],
  ["M9", 203.58, 155.56],
  ["M9", 203.58, 159.56],
  ["M9", 203.58, 163.56],
  ["M9", 203.58, 167.56],
  ["M9", 257.58, 8.38],
  ["M9", 257.58, 12.38],
  ["M9", 257.58, 16.38],
  ["M9", 257.58, 101.56],
  ["M9", 257.58, 105.56],
  ["M9", 257.58, 109.56],
  ["M9", 257.58, 113.56],
  ["M9", 257.58, 117.56],
  ["M9", 257.58, 201.56],
  ["M9", 257.58, 205.56],
  ["M9", 257.58, 209.56],
  ["M9", 257.58, 213.56],
  ["M9", 311.58, 51.56],
  ["M9", 311.58, 55.56],
  ["M9", 311.58, 59.56],
  ["M9", 311.58, 63.56],
  ["M9", 311.58, 67.56],
  ["M9", 300.78, 51.56],
  ["M9", 300.78, 55.56],
  ["M9", 300.78, 59.56],
  ["M9", 300.78, 63.56],
  ["M9", 300.78, 67.56],
  ["M9", 311.58, 151.56],
  ["M9", 311.58, 155.56],
  ["M9", 311.58, 159.56],
  ["M9", 311.58, 163.56],
  ["M9", 311.58, 167.56],
  ["M9", 300.78, 151.56],
  ["M9", 300.78, 155.56],
  ["M9", 300.78, 159.56],
  ["M9", 300.78, 163.56],
  ["M9", 300.78, 167.56],
  ["M9", 365.58, 8.38],
  ["M9", 365.58, 12.38],
  ["M9", 365.58, 16.38],
  ["M9", 354.78, 8.38],
  ["M9", 354.78, 12.38],
  ["M9", 354.78, 16.38],
  ["M9", 365.58, 101.56],
  ["M9", 365.58, 105.56],
  ["M9", 365.58, 109.56],
  ["M9", 365.58, 113.56],
  ["M9", 365.58, 117.56],
  ["M9", 354.78, 101.56],
  ["M9", 354.78, 105.56],
  ["M9", 354.78, 109.56],
  ["M9", 354.78, 113.56],
  ["M9", 354.78, 117.56],
  ["M9", 365.58, 201.56],
  ["M9", 365.58, 205.56],
  ["M9", 365.58, 209.56],
  ["M9", 365.58, 213.56],
  ["M9", 354.78, 201.56],
  ["M9", 354.78, 205.56],
  ["M9", 354.78, 209.56],
  ["M9", 354.78, 213.56],
  ["M9", 408.78, 51.56],
  ["M9", 408.78, 55.56],
  ["M9", 408.78, 59.56],
  ["M9", 408.78, 63.56],
  ["M9", 408.78, 67.56],
  ["M9", 408.78, 151.56],
  ["M9", 408.78, 155.56],
  ["M9", 408.78, 159.56],
  ["M9", 408.78, 163.56],
  ["M9", 408.78, 167.56]
]
