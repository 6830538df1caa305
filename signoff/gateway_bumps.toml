# =====================================================================
# gateway_bumps.toml
# Bump feed points, written by scripts/flow/power_sources.tcl
# =====================================================================

[power]
sources.VDD = [
  ["M9", 11.000, 18.620],
  ["M9", 11.000, 20.620],
  ["M9", 11.000, 22.620],
  ["M9", 11.000, 24.620],
  ["M9", 11.000, 26.620],
  ["M9", 11.000, 28.620],
  ["M9", 11.000, 30.620],
  ["M9", 11.000, 32.620],
  ["M9", 61.000, 168.620],
  ["M9", 61.000, 170.620],
  ["M9", 61.000, 172.620],
  ["M9", 61.000, 174.620],
  ["M9", 61.000, 176.620],
  ["M9", 61.000, 178.620],
  ["M9", 61.000, 180.620],
  ["M9", 61.000, 182.620],
  ["M9", 161.000, 168.620],
  ["M9", 161.000, 170.620],
  ["M9", 161.000, 172.620],
  ["M9", 161.000, 174.620],
  ["M9", 161.000, 176.620],
  ["M9", 161.000, 178.620],
  ["M9", 161.000, 180.620],
  ["M9", 161.000, 182.620],
  ["M9", 261.000, 168.620],
  ["M9", 261.000, 170.620],
  ["M9", 261.000, 172.620],
  ["M9", 261.000, 174.620],
  ["M9", 261.000, 176.620],
  ["M9", 261.000, 178.620],
  ["M9", 261.000, 180.620],
  ["M9", 261.000, 182.620],
  ["M9", 361.000, 168.620],
  ["M9", 361.000, 170.620],
  ["M9", 361.000, 172.620],
  ["M9", 361.000, 174.620],
  ["M9", 361.000, 176.620],
  ["M9", 361.000, 178.620],
  ["M9", 361.000, 180.620],
  ["M9", 361.000, 182.620]
]
sources.VDD_SW = [
  ["M9", 56.000, 18.620],
  ["M9", 56.000, 20.620],
  ["M9", 56.000, 22.620],
  ["M9", 56.000, 24.620],
  ["M9", 56.000, 26.620],
  ["M9", 56.000, 28.620],
  ["M9", 56.000, 30.620],
  ["M9", 56.000, 32.620],
  ["M9", 68.500, 18.620],
  ["M9", 68.500, 20.620],
  ["M9", 68.500, 22.620],
  ["M9", 68.500, 24.620],
  ["M9", 68.500, 26.620],
  ["M9", 68.500, 28.620],
  ["M9", 68.500, 30.620],
  ["M9", 68.500, 32.620],
  ["M9", 63.500, 18.620],
  ["M9", 63.500, 20.620],
  ["M9", 63.500, 22.620],
  ["M9", 63.500, 24.620],
  ["M9", 63.500, 26.620],
  ["M9", 63.500, 28.620],
  ["M9", 63.500, 30.620],
  ["M9", 63.500, 32.620],
  ["M9", 156.000, 18.620],
  ["M9", 156.000, 20.620],
  ["M9", 156.000, 22.620],
  ["M9", 156.000, 24.620],
  ["M9", 156.000, 26.620],
  ["M9", 156.000, 28.620],
  ["M9", 156.000, 30.620],
  ["M9", 156.000, 32.620],
  ["M9", 168.500, 18.620],
  ["M9", 168.500, 20.620],
  ["M9", 168.500, 22.620],
  ["M9", 168.500, 24.620],
  ["M9", 168.500, 26.620],
  ["M9", 168.500, 28.620],
  ["M9", 168.500, 30.620],
  ["M9", 168.500, 32.620],
  ["M9", 163.500, 18.620],
  ["M9", 163.500, 20.620],
  ["M9", 163.500, 22.620],
  ["M9", 163.500, 24.620],
  ["M9", 163.500, 26.620],
  ["M9", 163.500, 28.620],
  ["M9", 163.500, 30.620],
  ["M9", 163.500, 32.620],
  ["M9", 256.000, 18.620],
  ["M9", 256.000, 20.620],
  ["M9", 256.000, 22.620],
  ["M9", 256.000, 24.620],
  ["M9", 256.000, 26.620],
  ["M9", 256.000, 28.620],
  ["M9", 256.000, 30.620],
  ["M9", 256.000, 32.620],
  ["M9", 268.500, 18.620],
  ["M9", 268.500, 20.620],
  ["M9", 268.500, 22.620],
  ["M9", 268.500, 24.620],
  ["M9", 268.500, 26.620],
  ["M9", 268.500, 28.620],
  ["M9", 268.500, 30.620],
  ["M9", 268.500, 32.620],
  ["M9", 263.500, 18.620],
  ["M9", 263.500, 20.620],
  ["M9", 263.500, 22.620],
  ["M9", 263.500, 24.620],
  ["M9", 263.500, 26.620],
  ["M9", 263.500, 28.620],
  ["M9", 263.500, 30.620],
  ["M9", 263.500, 32.620],
  ["M9", 306.000, 18.620],
  ["M9", 306.000, 20.620],
  ["M9", 306.000, 22.620],
  ["M9", 306.000, 24.620],
  ["M9", 306.000, 26.620],
  ["M9", 306.000, 28.620],
  ["M9", 306.000, 30.620],
  ["M9", 306.000, 32.620],
  ["M9", 318.500, 18.620],
  ["M9", 318.500, 20.620],
  ["M9", 318.500, 22.620],
  ["M9", 318.500, 24.620],
  ["M9", 318.500, 26.620],
  ["M9", 318.500, 28.620],
  ["M9", 318.500, 30.620],
  ["M9", 318.500, 32.620],
  ["M9", 313.500, 18.620],
  ["M9", 313.500, 20.620],
  ["M9", 313.500, 22.620],
  ["M9", 313.500, 24.620],
  ["M9", 313.500, 26.620],
  ["M9", 313.500, 28.620],
  ["M9", 313.500, 30.620],
  ["M9", 313.500, 32.620],
  ["M9", 406.000, 18.620],
  ["M9", 406.000, 20.620],
  ["M9", 406.000, 22.620],
  ["M9", 406.000, 24.620],
  ["M9", 406.000, 26.620],
  ["M9", 406.000, 28.620],
  ["M9", 406.000, 30.620],
  ["M9", 406.000, 32.620],
  ["M9", 418.500, 18.620],
  ["M9", 418.500, 20.620],
  ["M9", 418.500, 22.620],
  ["M9", 418.500, 24.620],
  ["M9", 418.500, 26.620],
  ["M9", 418.500, 28.620],
  ["M9", 418.500, 30.620],
  ["M9", 418.500, 32.620],
  ["M9", 413.500, 18.620],
  ["M9", 413.500, 20.620],
  ["M9", 413.500, 22.620],
  ["M9", 413.500, 24.620],
  ["M9", 413.500, 26.620],
  ["M9", 413.500, 28.620],
  ["M9", 413.500, 30.620],
  ["M9", 413.500, 32.620],
  ["M9", 106.000, 68.620],
  ["M9", 106.000, 70.620],
  ["M9", 106.000, 72.620],
  ["M9", 106.000, 74.620],
  ["M9", 106.000, 76.620],
  ["M9", 106.000, 78.620],
  ["M9", 106.000, 80.620],
  ["M9", 106.000, 82.620],
  ["M9", 118.500, 68.620],
  ["M9", 118.500, 70.620],
  ["M9", 118.500, 72.620],
  ["M9", 118.500, 74.620],
  ["M9", 118.500, 76.620],
  ["M9", 118.500, 78.620],
  ["M9", 118.500, 80.620],
  ["M9", 118.500, 82.620],
  ["M9", 113.500, 68.620],
  ["M9", 113.500, 70.620],
  ["M9", 113.500, 72.620],
  ["M9", 113.500, 74.620],
  ["M9", 113.500, 76.620],
  ["M9", 113.500, 78.620],
  ["M9", 113.500, 80.620],
  ["M9", 113.500, 82.620],
  ["M9", 206.000, 68.620],
  ["M9", 206.000, 70.620],
  ["M9", 206.000, 72.620],
  ["M9", 206.000, 74.620],
  ["M9", 206.000, 76.620],
  ["M9", 206.000, 78.620],
  ["M9", 206.000, 80.620],
  ["M9", 206.000, 82.620],
  ["M9", 218.500, 68.620],
  ["M9", 218.500, 70.620],
  ["M9", 218.500, 72.620],
  ["M9", 218.500, 74.620],
  ["M9", 218.500, 76.620],
  ["M9", 218.500, 78.620],
  ["M9", 218.500, 80.620],
  ["M9", 218.500, 82.620],
  ["M9", 213.500, 68.620],
  ["M9", 213.500, 70.620],
  ["M9", 213.500, 72.620],
  ["M9", 213.500, 74.620],
  ["M9", 213.500, 76.620],
  ["M9", 213.500, 78.620],
  ["M9", 213.500, 80.620],
  ["M9", 213.500, 82.620],
  ["M9", 356.000, 68.620],
  ["M9", 356.000, 70.620],
  ["M9", 356.000, 72.620],
  ["M9", 356.000, 74.620],
  ["M9", 356.000, 76.620],
  ["M9", 356.000, 78.620],
  ["M9", 356.000, 80.620],
  ["M9", 356.000, 82.620],
  ["M9", 368.500, 68.620],
  ["M9", 368.500, 70.620],
  ["M9", 368.500, 72.620],
  ["M9", 368.500, 74.620],
  ["M9", 368.500, 76.620],
  ["M9", 368.500, 78.620],
  ["M9", 368.500, 80.620],
  ["M9", 368.500, 82.620],
  ["M9", 363.500, 68.620],
  ["M9", 363.500, 70.620],
  ["M9", 363.500, 72.620],
  ["M9", 363.500, 74.620],
  ["M9", 363.500, 76.620],
  ["M9", 363.500, 78.620],
  ["M9", 363.500, 80.620],
  ["M9", 363.500, 82.620],
  ["M9", 56.000, 118.620],
  ["M9", 56.000, 120.620],
  ["M9", 56.000, 122.620],
  ["M9", 56.000, 124.620],
  ["M9", 56.000, 126.620],
  ["M9", 56.000, 128.620],
  ["M9", 56.000, 130.620],
  ["M9", 56.000, 132.620],
  ["M9", 68.500, 118.620],
  ["M9", 68.500, 120.620],
  ["M9", 68.500, 122.620],
  ["M9", 68.500, 124.620],
  ["M9", 68.500, 126.620],
  ["M9", 68.500, 128.620],
  ["M9", 68.500, 130.620],
  ["M9", 68.500, 132.620],
  ["M9", 63.500, 118.620],
  ["M9", 63.500, 120.620],
  ["M9", 63.500, 122.620],
  ["M9", 63.500, 124.620],
  ["M9", 63.500, 126.620],
  ["M9", 63.500, 128.620],
  ["M9", 63.500, 130.620],
  ["M9", 63.500, 132.620],
  ["M9", 156.000, 118.620],
  ["M9", 156.000, 120.620],
  ["M9", 156.000, 122.620],
  ["M9", 156.000, 124.620],
  ["M9", 156.000, 126.620],
  ["M9", 156.000, 128.620],
  ["M9", 156.000, 130.620],
  ["M9", 156.000, 132.620],
  ["M9", 168.500, 118.620],
  ["M9", 168.500, 120.620],
  ["M9", 168.500, 122.620],
  ["M9", 168.500, 124.620],
  ["M9", 168.500, 126.620],
  ["M9", 168.500, 128.620],
  ["M9", 168.500, 130.620],
  ["M9", 168.500, 132.620],
  ["M9", 163.500, 118.620],
  ["M9", 163.500, 120.620],
  ["M9", 163.500, 122.620],
  ["M9", 163.500, 124.620],
  ["M9", 163.500, 126.620],
  ["M9", 163.500, 128.620],
  ["M9", 163.500, 130.620],
  ["M9", 163.500, 132.620],
  ["M9", 256.000, 118.620],
  ["M9", 256.000, 120.620],
  ["M9", 256.000, 122.620],
  ["M9", 256.000, 124.620],
  ["M9", 256.000, 126.620],
  ["M9", 256.000, 128.620],
  ["M9", 256.000, 130.620],
  ["M9", 256.000, 132.620],
  ["M9", 268.500, 118.620],
  ["M9", 268.500, 120.620],
  ["M9", 268.500, 122.620],
  ["M9", 268.500, 124.620],
  ["M9", 268.500, 126.620],
  ["M9", 268.500, 128.620],
  ["M9", 268.500, 130.620],
  ["M9", 268.500, 132.620],
  ["M9", 263.500, 118.620],
  ["M9", 263.500, 120.620],
  ["M9", 263.500, 122.620],
  ["M9", 263.500, 124.620],
  ["M9", 263.500, 126.620],
  ["M9", 263.500, 128.620],
  ["M9", 263.500, 130.620],
  ["M9", 263.500, 132.620],
  ["M9", 306.000, 118.620],
  ["M9", 306.000, 120.620],
  ["M9", 306.000, 122.620],
  ["M9", 306.000, 124.620],
  ["M9", 306.000, 126.620],
  ["M9", 306.000, 128.620],
  ["M9", 306.000, 130.620],
  ["M9", 306.000, 132.620],
  ["M9", 318.500, 118.620],
  ["M9", 318.500, 120.620],
  ["M9", 318.500, 122.620],
  ["M9", 318.500, 124.620],
  ["M9", 318.500, 126.620],
  ["M9", 318.500, 128.620],
  ["M9", 318.500, 130.620],
  ["M9", 318.500, 132.620],
  ["M9", 313.500, 118.620],
  ["M9", 313.500, 120.620],
  ["M9", 313.500, 122.620],
  ["M9", 313.500, 124.620],
  ["M9", 313.500, 126.620],
  ["M9", 313.500, 128.620],
  ["M9", 313.500, 130.620],
  ["M9", 313.500, 132.620],
  ["M9", 406.000, 118.620],
  ["M9", 406.000, 120.620],
  ["M9", 406.000, 122.620],
  ["M9", 406.000, 124.620],
  ["M9", 406.000, 126.620],
  ["M9", 406.000, 128.620],
  ["M9", 406.000, 130.620],
  ["M9", 406.000, 132.620],
  ["M9", 418.500, 118.620],
  ["M9", 418.500, 120.620],
  ["M9", 418.500, 122.620],
  ["M9", 418.500, 124.620],
  ["M9", 418.500, 126.620],
  ["M9", 418.500, 128.620],
  ["M9", 418.500, 130.620],
  ["M9", 418.500, 132.620],
  ["M9", 413.500, 118.620],
  ["M9", 413.500, 120.620],
  ["M9", 413.500, 122.620],
  ["M9", 413.500, 124.620],
  ["M9", 413.500, 126.620],
  ["M9", 413.500, 128.620],
  ["M9", 413.500, 130.620],
  ["M9", 413.500, 132.620]
]
sources.VSS = [
  ["M9", 108.500, 18.620],
  ["M9", 108.500, 20.620],
  ["M9", 108.500, 22.620],
  ["M9", 108.500, 24.620],
  ["M9", 108.500, 26.620],
  ["M9", 108.500, 28.620],
  ["M9", 108.500, 30.620],
  ["M9", 108.500, 32.620],
  ["M9", 103.500, 18.620],
  ["M9", 103.500, 20.620],
  ["M9", 103.500, 22.620],
  ["M9", 103.500, 24.620],
  ["M9", 103.500, 26.620],
  ["M9", 103.500, 28.620],
  ["M9", 103.500, 30.620],
  ["M9", 103.500, 32.620],
  ["M9", 116.000, 18.620],
  ["M9", 116.000, 20.620],
  ["M9", 116.000, 22.620],
  ["M9", 116.000, 24.620],
  ["M9", 116.000, 26.620],
  ["M9", 116.000, 28.620],
  ["M9", 116.000, 30.620],
  ["M9", 116.000, 32.620],
  ["M9", 208.500, 18.620],
  ["M9", 208.500, 20.620],
  ["M9", 208.500, 22.620],
  ["M9", 208.500, 24.620],
  ["M9", 208.500, 26.620],
  ["M9", 208.500, 28.620],
  ["M9", 208.500, 30.620],
  ["M9", 208.500, 32.620],
  ["M9", 203.500, 18.620],
  ["M9", 203.500, 20.620],
  ["M9", 203.500, 22.620],
  ["M9", 203.500, 24.620],
  ["M9", 203.500, 26.620],
  ["M9", 203.500, 28.620],
  ["M9", 203.500, 30.620],
  ["M9", 203.500, 32.620],
  ["M9", 216.000, 18.620],
  ["M9", 216.000, 20.620],
  ["M9", 216.000, 22.620],
  ["M9", 216.000, 24.620],
  ["M9", 216.000, 26.620],
  ["M9", 216.000, 28.620],
  ["M9", 216.000, 30.620],
  ["M9", 216.000, 32.620],
  ["M9", 358.500, 18.620],
  ["M9", 358.500, 20.620],
  ["M9", 358.500, 22.620],
  ["M9", 358.500, 24.620],
  ["M9", 358.500, 26.620],
  ["M9", 358.500, 28.620],
  ["M9", 358.500, 30.620],
  ["M9", 358.500, 32.620],
  ["M9", 353.500, 18.620],
  ["M9", 353.500, 20.620],
  ["M9", 353.500, 22.620],
  ["M9", 353.500, 24.620],
  ["M9", 353.500, 26.620],
  ["M9", 353.500, 28.620],
  ["M9", 353.500, 30.620],
  ["M9", 353.500, 32.620],
  ["M9", 366.000, 18.620],
  ["M9", 366.000, 20.620],
  ["M9", 366.000, 22.620],
  ["M9", 366.000, 24.620],
  ["M9", 366.000, 26.620],
  ["M9", 366.000, 28.620],
  ["M9", 366.000, 30.620],
  ["M9", 366.000, 32.620],
  ["M9", 16.000, 68.620],
  ["M9", 16.000, 70.620],
  ["M9", 16.000, 72.620],
  ["M9", 16.000, 74.620],
  ["M9", 16.000, 76.620],
  ["M9", 16.000, 78.620],
  ["M9", 16.000, 80.620],
  ["M9", 16.000, 82.620],
  ["M9", 58.500, 68.620],
  ["M9", 58.500, 70.620],
  ["M9", 58.500, 72.620],
  ["M9", 58.500, 74.620],
  ["M9", 58.500, 76.620],
  ["M9", 58.500, 78.620],
  ["M9", 58.500, 80.620],
  ["M9", 58.500, 82.620],
  ["M9", 53.500, 68.620],
  ["M9", 53.500, 70.620],
  ["M9", 53.500, 72.620],
  ["M9", 53.500, 74.620],
  ["M9", 53.500, 76.620],
  ["M9", 53.500, 78.620],
  ["M9", 53.500, 80.620],
  ["M9", 53.500, 82.620],
  ["M9", 66.000, 68.620],
  ["M9", 66.000, 70.620],
  ["M9", 66.000, 72.620],
  ["M9", 66.000, 74.620],
  ["M9", 66.000, 76.620],
  ["M9", 66.000, 78.620],
  ["M9", 66.000, 80.620],
  ["M9", 66.000, 82.620],
  ["M9", 158.500, 68.620],
  ["M9", 158.500, 70.620],
  ["M9", 158.500, 72.620],
  ["M9", 158.500, 74.620],
  ["M9", 158.500, 76.620],
  ["M9", 158.500, 78.620],
  ["M9", 158.500, 80.620],
  ["M9", 158.500, 82.620],
  ["M9", 153.500, 68.620],
  ["M9", 153.500, 70.620],
  ["M9", 153.500, 72.620],
  ["M9", 153.500, 74.620],
  ["M9", 153.500, 76.620],
  ["M9", 153.500, 78.620],
  ["M9", 153.500, 80.620],
  ["M9", 153.500, 82.620],
  ["M9", 166.000, 68.620],
  ["M9", 166.000, 70.620],
  ["M9", 166.000, 72.620],
  ["M9", 166.000, 74.620],
  ["M9", 166.000, 76.620],
  ["M9", 166.000, 78.620],
  ["M9", 166.000, 80.620],
  ["M9", 166.000, 82.620],
  ["M9", 258.500, 68.620],
  ["M9", 258.500, 70.620],
  ["M9", 258.500, 72.620],
  ["M9", 258.500, 74.620],
  ["M9", 258.500, 76.620],
  ["M9", 258.500, 78.620],
  ["M9", 258.500, 80.620],
  ["M9", 258.500, 82.620],
  ["M9", 253.500, 68.620],
  ["M9", 253.500, 70.620],
  ["M9", 253.500, 72.620],
  ["M9", 253.500, 74.620],
  ["M9", 253.500, 76.620],
  ["M9", 253.500, 78.620],
  ["M9", 253.500, 80.620],
  ["M9", 253.500, 82.620],
  ["M9", 266.000, 68.620],
  ["M9", 266.000, 70.620],
  ["M9", 266.000, 72.620],
  ["M9", 266.000, 74.620],
  ["M9", 266.000, 76.620],
  ["M9", 266.000, 78.620],
  ["M9", 266.000, 80.620],
  ["M9", 266.000, 82.620],
  ["M9", 308.500, 68.620],
  ["M9", 308.500, 70.620],
  ["M9", 308.500, 72.620],
  ["M9", 308.500, 74.620],
  ["M9", 308.500, 76.620],
  ["M9", 308.500, 78.620],
  ["M9", 308.500, 80.620],
  ["M9", 308.500, 82.620],
  ["M9", 303.500, 68.620],
  ["M9", 303.500, 70.620],
  ["M9", 303.500, 72.620],
  ["M9", 303.500, 74.620],
  ["M9", 303.500, 76.620],
  ["M9", 303.500, 78.620],
  ["M9", 303.500, 80.620],
  ["M9", 303.500, 82.620],
  ["M9", 316.000, 68.620],
  ["M9", 316.000, 70.620],
  ["M9", 316.000, 72.620],
  ["M9", 316.000, 74.620],
  ["M9", 316.000, 76.620],
  ["M9", 316.000, 78.620],
  ["M9", 316.000, 80.620],
  ["M9", 316.000, 82.620],
  ["M9", 408.500, 68.620],
  ["M9", 408.500, 70.620],
  ["M9", 408.500, 72.620],
  ["M9", 408.500, 74.620],
  ["M9", 408.500, 76.620],
  ["M9", 408.500, 78.620],
  ["M9", 408.500, 80.620],
  ["M9", 408.500, 82.620],
  ["M9", 403.500, 68.620],
  ["M9", 403.500, 70.620],
  ["M9", 403.500, 72.620],
  ["M9", 403.500, 74.620],
  ["M9", 403.500, 76.620],
  ["M9", 403.500, 78.620],
  ["M9", 403.500, 80.620],
  ["M9", 403.500, 82.620],
  ["M9", 416.000, 68.620],
  ["M9", 416.000, 70.620],
  ["M9", 416.000, 72.620],
  ["M9", 416.000, 74.620],
  ["M9", 416.000, 76.620],
  ["M9", 416.000, 78.620],
  ["M9", 416.000, 80.620],
  ["M9", 416.000, 82.620],
  ["M9", 16.000, 118.620],
  ["M9", 16.000, 120.620],
  ["M9", 16.000, 122.620],
  ["M9", 16.000, 124.620],
  ["M9", 16.000, 126.620],
  ["M9", 16.000, 128.620],
  ["M9", 16.000, 130.620],
  ["M9", 16.000, 132.620],
  ["M9", 108.500, 118.620],
  ["M9", 108.500, 120.620],
  ["M9", 108.500, 122.620],
  ["M9", 108.500, 124.620],
  ["M9", 108.500, 126.620],
  ["M9", 108.500, 128.620],
  ["M9", 108.500, 130.620],
  ["M9", 108.500, 132.620],
  ["M9", 103.500, 118.620],
  ["M9", 103.500, 120.620],
  ["M9", 103.500, 122.620],
  ["M9", 103.500, 124.620],
  ["M9", 103.500, 126.620],
  ["M9", 103.500, 128.620],
  ["M9", 103.500, 130.620],
  ["M9", 103.500, 132.620],
  ["M9", 116.000, 118.620],
  ["M9", 116.000, 120.620],
  ["M9", 116.000, 122.620],
  ["M9", 116.000, 124.620],
  ["M9", 116.000, 126.620],
  ["M9", 116.000, 128.620],
  ["M9", 116.000, 130.620],
  ["M9", 116.000, 132.620],
  ["M9", 208.500, 118.620],
  ["M9", 208.500, 120.620],
  ["M9", 208.500, 122.620],
  ["M9", 208.500, 124.620],
  ["M9", 208.500, 126.620],
  ["M9", 208.500, 128.620],
  ["M9", 208.500, 130.620],
  ["M9", 208.500, 132.620],
  ["M9", 203.500, 118.620],
  ["M9", 203.500, 120.620],
  ["M9", 203.500, 122.620],
  ["M9", 203.500, 124.620],
  ["M9", 203.500, 126.620],
  ["M9", 203.500, 128.620],
  ["M9", 203.500, 130.620],
  ["M9", 203.500, 132.620],
  ["M9", 216.000, 118.620],
  ["M9", 216.000, 120.620],
  ["M9", 216.000, 122.620],
  ["M9", 216.000, 124.620],
  ["M9", 216.000, 126.620],
  ["M9", 216.000, 128.620],
  ["M9", 216.000, 130.620],
  ["M9", 216.000, 132.620],
  ["M9", 358.500, 118.620],
  ["M9", 358.500, 120.620],
  ["M9", 358.500, 122.620],
  ["M9", 358.500, 124.620],
  ["M9", 358.500, 126.620],
  ["M9", 358.500, 128.620],
  ["M9", 358.500, 130.620],
  ["M9", 358.500, 132.620],
  ["M9", 353.500, 118.620],
  ["M9", 353.500, 120.620],
  ["M9", 353.500, 122.620],
  ["M9", 353.500, 124.620],
  ["M9", 353.500, 126.620],
  ["M9", 353.500, 128.620],
  ["M9", 353.500, 130.620],
  ["M9", 353.500, 132.620],
  ["M9", 366.000, 118.620],
  ["M9", 366.000, 120.620],
  ["M9", 366.000, 122.620],
  ["M9", 366.000, 124.620],
  ["M9", 366.000, 126.620],
  ["M9", 366.000, 128.620],
  ["M9", 366.000, 130.620],
  ["M9", 366.000, 132.620],
  ["M9", 16.000, 168.620],
  ["M9", 16.000, 170.620],
  ["M9", 16.000, 172.620],
  ["M9", 16.000, 174.620],
  ["M9", 16.000, 176.620],
  ["M9", 16.000, 178.620],
  ["M9", 16.000, 180.620],
  ["M9", 16.000, 182.620],
  ["M9", 108.500, 168.620],
  ["M9", 108.500, 170.620],
  ["M9", 108.500, 172.620],
  ["M9", 108.500, 174.620],
  ["M9", 108.500, 176.620],
  ["M9", 108.500, 178.620],
  ["M9", 108.500, 180.620],
  ["M9", 108.500, 182.620],
  ["M9", 103.500, 168.620],
  ["M9", 103.500, 170.620],
  ["M9", 103.500, 172.620],
  ["M9", 103.500, 174.620],
  ["M9", 103.500, 176.620],
  ["M9", 103.500, 178.620],
  ["M9", 103.500, 180.620],
  ["M9", 103.500, 182.620],
  ["M9", 116.000, 168.620],
  ["M9", 116.000, 170.620],
  ["M9", 116.000, 172.620],
  ["M9", 116.000, 174.620],
  ["M9", 116.000, 176.620],
  ["M9", 116.000, 178.620],
  ["M9", 116.000, 180.620],
  ["M9", 116.000, 182.620],
  ["M9", 208.500, 168.620],
  ["M9", 208.500, 170.620],
  ["M9", 208.500, 172.620],
  ["M9", 208.500, 174.620],
  ["M9", 208.500, 176.620],
  ["M9", 208.500, 178.620],
  ["M9", 208.500, 180.620],
  ["M9", 208.500, 182.620],
  ["M9", 203.500, 168.620],
  ["M9", 203.500, 170.620],
  ["M9", 203.500, 172.620],
  ["M9", 203.500, 174.620],
  ["M9", 203.500, 176.620],
  ["M9", 203.500, 178.620],
  ["M9", 203.500, 180.620],
  ["M9", 203.500, 182.620],
  ["M9", 216.000, 168.620],
  ["M9", 216.000, 170.620],
  ["M9", 216.000, 172.620],
  ["M9", 216.000, 174.620],
  ["M9", 216.000, 176.620],
  ["M9", 216.000, 178.620],
  ["M9", 216.000, 180.620],
  ["M9", 216.000, 182.620],
  ["M9", 308.500, 168.620],
  ["M9", 308.500, 170.620],
  ["M9", 308.500, 172.620],
  ["M9", 308.500, 174.620],
  ["M9", 308.500, 176.620],
  ["M9", 308.500, 178.620],
  ["M9", 308.500, 180.620],
  ["M9", 308.500, 182.620],
  ["M9", 303.500, 168.620],
  ["M9", 303.500, 170.620],
  ["M9", 303.500, 172.620],
  ["M9", 303.500, 174.620],
  ["M9", 303.500, 176.620],
  ["M9", 303.500, 178.620],
  ["M9", 303.500, 180.620],
  ["M9", 303.500, 182.620],
  ["M9", 316.000, 168.620],
  ["M9", 316.000, 170.620],
  ["M9", 316.000, 172.620],
  ["M9", 316.000, 174.620],
  ["M9", 316.000, 176.620],
  ["M9", 316.000, 178.620],
  ["M9", 316.000, 180.620],
  ["M9", 316.000, 182.620],
  ["M9", 408.500, 168.620],
  ["M9", 408.500, 170.620],
  ["M9", 408.500, 172.620],
  ["M9", 408.500, 174.620],
  ["M9", 408.500, 176.620],
  ["M9", 408.500, 178.620],
  ["M9", 408.500, 180.620],
  ["M9", 408.500, 182.620],
  ["M9", 403.500, 168.620],
  ["M9", 403.500, 170.620],
  ["M9", 403.500, 172.620],
  ["M9", 403.500, 174.620],
  ["M9", 403.500, 176.620],
  ["M9", 403.500, 178.620],
  ["M9", 403.500, 180.620],
  ["M9", 403.500, 182.620],
  ["M9", 416.000, 168.620],
  ["M9", 416.000, 170.620],
  ["M9", 416.000, 172.620],
  ["M9", 416.000, 174.620],
  ["M9", 416.000, 176.620],
  ["M9", 416.000, 178.620],
  ["M9", 416.000, 180.620],
  ["M9", 416.000, 182.620]
]
