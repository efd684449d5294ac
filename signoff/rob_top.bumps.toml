# bump footprints of rob_top, written by scripts/bumps.py from the floorplan
[power.sources]
VDD = [
  ["M9", 46.98, 2.98],
  ["M9", 46.98, 6.98],
  ["M9", 46.98, 10.98],
  ["M9", 46.98, 14.98],
  ["M9", 46.98, 201.56],
  ["M9", 46.98, 205.56],
  ["M9", 46.98, 209.56],
  ["M9", 154.98, 2.98],
  ["M9", 154.98, 6.98],
  ["M9", 154.98, 10.98],
  ["M9", 154.98, 14.98],
  ["M9", 144.18, 2.98],
  ["M9", 144.18, 6.98],
  ["M9", 144.18, 10.98],
  ["M9", 144.18, 14.98],
  ["M9", 154.98, 201.56],
  ["M9", 154.98, 205.56],
  ["M9", 154.98, 209.56],
  ["M9", 144.18, 201.56],
  ["M9", 144.18, 205.56],
  ["M9", 144.18, 209.56],
  ["M9", 252.18, 2.98],
  ["M9", 252.18, 6.98],
  ["M9", 252.18, 10.98],
  ["M9", 252.18, 14.98],
  ["M9", 241.38, 2.98],
  ["M9", 241.38, 6.98],
  ["M9", 241.38, 10.98],
  ["M9", 241.38, 14.98],
  ["M9", 252.18, 201.56],
  ["M9", 252.18, 205.56],
  ["M9", 252.18, 209.56],
  ["M9", 241.38, 201.56],
  ["M9", 241.38, 205.56],
  ["M9", 241.38, 209.56],
  ["M9", 349.38, 2.98],
  ["M9", 349.38, 6.98],
  ["M9", 349.38, 10.98],
  ["M9", 349.38, 14.98],
  ["M9", 349.38, 201.56],
  ["M9", 349.38, 205.56],
  ["M9", 349.38, 209.56]
]
VDDR = [
  ["M9", 46.98, 101.56],
  ["M9", 46.98, 105.56],
  ["M9", 46.98, 109.56],
  ["M9", 46.98, 113.56],
  ["M9", 46.98, 117.56],
  ["M9", 100.98, 51.56],
  ["M9", 100.98, 55.56],
  ["M9", 100.98, 59.56],
  ["M9", 100.98, 63.56],
  ["M9", 100.98, 67.56],
  ["M9", 90.18, 51.56],
  ["M9", 90.18, 55.56],
  ["M9", 90.18, 59.56],
  ["M9", 90.18, 63.56],
  ["M9", 90.18, 67.56],
  ["M9", 100.98, 151.56],
  ["M9", 100.98, 155.56],
  ["M9", 100.98, 159.56],
  ["M9", 100.98, 163.56],
  ["M9", 100.98, 167.56],
  ["M9", 90.18, 151.56],
  ["M9", 90.18, 155.56],
  ["M9", 90.18, 159.56],
  ["M9", 90.18, 163.56],
  ["M9", 90.18, 167.56],
  ["M9", 152.388, 101.56],
  ["M9", 152.388, 105.56],
  ["M9", 152.388, 109.56],
  ["M9", 152.388, 113.56],
  ["M9", 152.388, 117.56],
  ["M9", 141.588, 101.56],
  ["M9", 141.588, 105.56],
  ["M9", 141.588, 109.56],
  ["M9", 141.588, 113.56],
  ["M9", 141.588, 117.56],
  ["M9", 206.388, 51.56],
  ["M9", 206.388, 55.56],
  ["M9", 206.388, 59.56],
  ["M9", 206.388, 63.56],
  ["M9", 206.388, 67.56],
  ["M9", 195.588, 51.56],
  ["M9", 195.588, 55.56],
  ["M9", 195.588, 59.56],
  ["M9", 195.588, 63.56],
  ["M9", 195.588, 67.56],
  ["M9", 206.388, 151.56],
  ["M9", 206.388, 155.56],
  ["M9", 206.388, 159.56],
  ["M9", 206.388, 163.56],
  ["M9", 206.388, 167.56],
  ["M9", 195.588, 151.56],
  ["M9", 195.588, 155.56],
  ["M9", 195.588, 159.56],
  ["M9", 195.588, 163.56],
  ["M9", 195.588, 167.56],
  ["M9", 246.996, 101.56],
  ["M9", 246.996, 105.56],
  ["M9", 246.996, 109.56],
  ["M9", 246.996, 113.56],
  ["M9", 246.996, 117.56],
  ["M9", 300.996, 51.56],
  ["M9", 300.996, 55.56],
  ["M9", 300.996, 59.56],
  ["M9", 300.996, 63.56],
  ["M9", 300.996, 67.56],
  ["M9", 290.196, 51.56],
  ["M9", 290.196, 55.56],
  ["M9", 290.196, 59.56],
  ["M9", 290.196, 63.56],
  ["M9", 290.196, 67.56],
  ["M9", 300.996, 151.56],
  ["M9", 300.996, 155.56],
  ["M9", 300.996, 159.56],
  ["M9", 300.996, 163.56],
  ["M9", 300.996, 167.56],
  ["M9", 290.196, 151.56],
  ["M9", 290.196, 155.56],
  ["M9", 290.196, 159.56],
  ["M9", 290.196, 163.56],
  ["M9", 290.196, 167.56],
  ["M9", 352.404, 101.56],
  ["M9", 352.404, 105.56],
  ["M9", 352.404, 109.56],
  ["M9", 352.404, 113.56],
  ["M9", 352.404, 117.56],
  ["M9", 341.604, 101.56],
  ["M9", 341.604, 105.56],
  ["M9", 341.604, 109.56],
  ["M9", 341.604, 113.56],
  ["M9", 341.604, 117.56],
  ["M9", 406.404, 51.56],
  ["M9", 406.404, 55.56],
  ["M9", 406.404, 59.56],
  ["M9", 406.404, 63.56],
  ["M9", 406.404, 67.56],
  ["M9", 395.604, 51.56],
  ["M9", 395.604, 55.56],
  ["M9", 395.604, 59.56],
  ["M9", 395.604, 63.56],
  ["M9", 395.604, 67.56],
  ["M9", 406.404, 151.56],
  ["M9", 406.404, 155.56],
  ["M9", 406.404, 159.56],
  ["M9", 406.404, 163.56],
  ["M9", 406.404, 167.56],
  ["M9", 395.604, 151.56],
  ["M9", 395.604, 155.56],
  ["M9", 395.604, 159.56],
  ["M9", 395.604, 163.56],
  ["M9", 395.604, 167.56]
]
VSS = [
  ["M9", 52.38, 51.56],
  ["M9", 52.38, 55.56],
  ["M9", 52.38, 59.56],
  ["M9", 52.38, 63.56],
  ["M9", 52.38, 67.56],
  ["M9", 41.58, 51.56],
  ["M9", 41.58, 55.56],
  ["M9", 41.58, 59.56],
  ["M9", 41.58, 63.56],
  ["M9", 41.58, 67.56],
  ["M9", 41.58, 162.26],
  ["M9", 41.58, 166.26],
  ["M9", 52.38, 162.26],
  ["M9", 52.38, 166.26],
  ["M9", 52.38, 151.56],
  ["M9", 52.38, 155.56],
  ["M9", 52.38, 159.56],
  ["M9", 41.58, 151.56],
  ["M9", 41.58, 155.56],
  ["M9", 41.58, 159.56],
  ["M9", 106.38, 8.38],
  ["M9", 106.38, 12.38],
  ["M9", 106.38, 16.38],
  ["M9", 95.58, 8.38],
  ["M9", 95.58, 12.38],
  ["M9", 95.58, 16.38],
  ["M9", 106.38, 101.56],
  ["M9", 106.38, 105.56],
  ["M9", 106.38, 109.56],
  ["M9", 106.38, 113.56],
  ["M9", 106.38, 117.56],
  ["M9", 95.58, 101.56],
  ["M9", 95.58, 105.56],
  ["M9", 95.58, 109.56],
  ["M9", 95.58, 113.56],
  ["M9", 95.58, 117.56],
  ["M9", 106.38, 201.56],
  ["M9", 106.38, 205.56],
  ["M9", 106.38, 209.56],
  ["M9", 106.38, 213.56],
  ["M9", 95.58, 201.56],
  ["M9", 95.58, 205.56],
  ["M9", 95.58, 209.56],
  ["M9", 95.58, 213.56],
  ["M9", 146.988, 51.56],
  ["M9", 146.988, 55.56],
  ["M9", 146.988, 59.56],
  ["M9", 146.988, 63.56],
  ["M9", 146.988, 67.56],
  ["M9", 146.988, 151.56],
  ["M9", 146.988, 155.56],
  ["M9", 146.988, 159.56],
  ["M9", 203.58, 8.38],
  ["M9", 203.58, 12.38],
  ["M9", 203.58, 16.38],
  ["M9", 192.78, 8.38],
  ["M9", 192.78, 12.38],
  ["M9", 192.78, 16.38],
  ["M9", 200.988, 101.56],
  ["M9", 200.988, 105.56],
  ["M9", 200.988, 109.56],
  ["M9", 200.988, 113.56],
  ["M9", 200.988, 117.56],
  ["M9", 190.188, 101.56],
  ["M9", 190.188, 105.56],
  ["M9", 190.188, 109.56],
  ["M9", 190.188, 113.56],
  ["M9", 190.188, 117.56],
  ["M9", 203.58, 201.56],
  ["M9", 203.58, 205.56],
  ["M9", 203.58, 209.56],
  ["M9", 203.58, 213.56],
  ["M9", 192.78, 201.56],
  ["M9", 192.78, 205.56],
  ["M9", 192.78, 209.56],
  ["M9", 192.78, 213.56],
  ["M9", 252.396, 51.56],
  ["M9", 252.396, 55.56],
  ["M9", 252.396, 59.56],
  ["M9", 252.396, 63.56],
  ["M9", 252.396, 67.56],
  ["M9", 241.596, 51.56],
  ["M9", 241.596, 55.56],
  ["M9", 241.596, 59.56],
  ["M9", 241.596, 63.56],
  ["M9", 241.596, 67.56],
  ["M9", 252.396, 151.56],
  ["M9", 252.396, 155.56],
  ["M9", 252.396, 159.56],
  ["M9", 241.596, 151.56],
  ["M9", 241.596, 155.56],
  ["M9", 241.596, 159.56],
  ["M9", 300.78, 8.38],
  ["M9", 300.78, 12.38],
  ["M9", 300.78, 16.38],
  ["M9", 289.98, 8.38],
  ["M9", 289.98, 12.38],
  ["M9", 289.98, 16.38],
  ["M9", 306.396, 101.56],
  ["M9", 306.396, 105.56],
  ["M9", 306.396, 109.56],
  ["M9", 306.396, 113.56],
  ["M9", 306.396, 117.56],
  ["M9", 295.596, 101.56],
  ["M9", 295.596, 105.56],
  ["M9", 295.596, 109.56],
  ["M9", 295.596, 113.56],
  ["M9", 295.596, 117.56],
  ["M9", 300.78, 201.56],
  ["M9", 300.78, 205.56],
  ["M9", 300.78, 209.56],
  ["M9", 300.78, 213.56],
  ["M9", 289.98, 201.56],
  ["M9", 289.98, 205.56],
  ["M9", 289.98, 209.56],
  ["M9", 289.98, 213.56],
  ["M9", 347.004, 51.56],
  ["M9", 347.004, 55.56],
  ["M9", 347.004, 59.56],
  ["M9", 347.004, 63.56],
  ["M9", 347.004, 67.56],
  ["M9", 347.004, 151.56],
  ["M9", 347.004, 155.56],
  ["M9", 347.004, 159.56],
  ["M9", 397.98, 8.38],
  ["M9", 397.98, 12.38],
  ["M9", 397.98, 16.38],
  ["M9", 401.004, 101.56],
  ["M9", 401.004, 105.56],
  ["M9", 401.004, 109.56],
  ["M9", 401.004, 113.56],
  ["M9", 401.004, 117.56],
  ["M9", 390.204, 101.56],
  ["M9", 390.204, 105.56],
  ["M9", 390.204, 109.56],
  ["M9", 390.204, 113.56],
  ["M9", 390.204, 117.56],
  ["M9", 397.98, 201.56],
  ["M9", 397.98, 205.56],
  ["M9", 397.98, 209.56],
  ["M9", 397.98, 213.56]
]
