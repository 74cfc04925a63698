# Top supply feed points, written by scripts/top_power_sources.tcl from 2_floorplan.odb

[power]
sources.VDD = [
  ["M9", 7.332, 3.825],
  ["M9", 7.332, 7.025],
  ["M9", 7.332, 10.225],
  ["M9", 7.332, 13.425],
  ["M9", 7.332, 16.625],
  ["M9", 63.492, 3.825],
  ["M9", 63.492, 7.025],
  ["M9", 63.492, 10.225],
  ["M9", 63.492, 13.425],
  ["M9", 63.492, 16.625],
  ["M9", 119.652, 3.825],
  ["M9", 119.652, 7.025],
  ["M9", 119.652, 10.225],
  ["M9", 119.652, 13.425],
  ["M9", 119.652, 16.625],
  ["M9", 175.812, 3.825],
  ["M9", 175.812, 7.025],
  ["M9", 175.812, 10.225],
  ["M9", 175.812, 13.425],
  ["M9", 175.812, 16.625],
  ["M9", 231.972, 3.825],
  ["M9", 231.972, 7.025],
  ["M9", 231.972, 10.225],
  ["M9", 231.972, 13.425],
  ["M9", 231.972, 16.625],
  ["M9", 288.132, 3.825],
  ["M9", 288.132, 7.025],
  ["M9", 288.132, 10.225],
  ["M9", 288.132, 13.425],
  ["M9", 288.132, 16.625],
  ["M9", 344.292, 3.825],
  ["M9", 344.292, 7.025],
  ["M9", 344.292, 10.225],
  ["M9", 344.292, 13.425],
  ["M9", 344.292, 16.625],
  ["M9", 400.452, 3.825],
  ["M9", 400.452, 7.025],
  ["M9", 400.452, 10.225],
  ["M9", 400.452, 13.425],
  ["M9", 400.452, 16.625],
  ["M9", 456.612, 3.825],
  ["M9", 456.612, 7.025],
  ["M9", 456.612, 10.225],
  ["M9", 456.612, 13.425],
  ["M9", 456.612, 16.625],
  ["M9", 7.332, 53.825],
  ["M9", 7.332, 57.025],
  ["M9", 7.332, 60.225],
  ["M9", 7.332, 63.425],
  ["M9", 7.332, 66.625],
  ["M9", 63.492, 53.825],
  ["M9", 63.492, 57.025],
  ["M9", 63.492, 60.225],
  ["M9", 63.492, 63.425],
  ["M9", 63.492, 66.625],
  ["M9", 119.652, 53.825],
  ["M9", 119.652, 57.025],
  ["M9", 119.652, 60.225],
  ["M9", 119.652, 63.425],
  ["M9", 119.652, 66.625],
  ["M9", 175.812, 53.825],
  ["M9", 175.812, 57.025],
  ["M9", 175.812, 60.225],
  ["M9", 175.812, 63.425],
  ["M9", 175.812, 66.625],
  ["M9", 231.972, 53.825],
  ["M9", 231.972, 57.025],
  ["M9", 231.972, 60.225],
  ["M9", 231.972, 63.425],
  ["M9", 231.972, 66.625],
  ["M9", 288.132, 53.825],
  ["M9", 288.132, 57.025],
  ["M9", 288.132, 60.225],
  ["M9", 288.132, 63.425],
  ["M9", 288.132, 66.625],
  ["M9", 344.292, 53.825],
  ["M9", 344.292, 57.025],
  ["M9", 344.292, 60.225],
  ["M9", 344.292, 63.425],
  ["M9", 344.292, 66.625],
  ["M9", 400.452, 53.825],
  ["M9", 400.452, 57.025],
  ["M9", 400.452, 60.225],
  ["M9", 400.452, 63.425],
  ["M9", 400.452, 66.625],
  ["M9", 456.612, 53.825],
  ["M9", 456.612, 57.025],
  ["M9", 456.612, 60.225],
  ["M9", 456.612, 63.425],
  ["M9", 456.612, 66.625],
  ["M9", 7.332, 103.825],
  ["M9", 7.332, 107.025],
  ["M9", 7.332, 110.225],
  ["M9", 7.332, 113.425],
  ["M9", 7.332, 116.625],
  ["M9", 63.492, 103.825],
  ["M9", 63.492, 107.025],
  ["M9", 63.492, 110.225],
  ["M9", 63.492, 113.425],
  ["M9", 63.492, 116.625],
  ["M9", 119.652, 103.825],
  ["M9", 119.652, 107.025],
  ["M9", 119.652, 110.225],
  ["M9", 119.652, 113.425],
  ["M9", 119.652, 116.625],
  ["M9", 175.812, 103.825],
  ["M9", 175.812, 107.025],
  ["M9", 175.812, 110.225],
  ["M9", 175.812, 113.425],
  ["M9", 175.812, 116.625],
  ["M9", 231.972, 103.825],
  ["M9", 231.972, 107.025],
  ["M9", 231.972, 110.225],
  ["M9", 231.972, 113.425],
  ["M9", 231.972, 116.625],
  ["M9", 288.132, 103.825],
  ["M9", 288.132, 107.025],
  ["M9", 288.132, 110.225],
  ["M9", 288.132, 113.425],
  ["M9", 288.132, 116.625],
  ["M9", 344.292, 103.825],
  ["M9", 344.292, 107.025],
  ["M9", 344.292, 110.225],
  ["M9", 344.292, 113.425],
  ["M9", 344.292, 116.625],
  ["M9", 400.452, 103.825],
  ["M9", 400.452, 107.025],
  ["M9", 400.452, 110.225],
  ["M9", 400.452, 113.425],
  ["M9", 400.452, 116.625],
  ["M9", 456.612, 103.825],
  ["M9", 456.612, 107.025],
  ["M9", 456.612, 110.225],
  ["M9", 456.612, 113.425],
  ["M9", 456.612, 116.625],
  ["M9", 7.332, 153.825],
  ["M9", 7.332, 157.025],
  ["M9", 7.332, 160.225],
  ["M9", 7.332, 163.425],
  ["M9", 7.332, 166.625],
  ["M9", 63.492, 153.825],
  ["M9", 63.492, 157.025],
  ["M9", 63.492, 160.225],
  ["M9", 63.492, 163.425],
  ["M9", 63.492, 166.625],
  ["M9", 119.652, 153.825],
  ["M9", 119.652, 157.025],
  ["M9", 119.652, 160.225],
  ["M9", 119.652, 163.425],
  ["M9", 119.652, 166.625],
  ["M9", 175.812, 153.825],
  ["M9", 175.812, 157.025],
  ["M9", 175.812, 160.225],
  ["M9", 175.812, 163.425],
  ["M9", 175.812, 166.625],
  ["M9", 231.972, 153.825],
  ["M9", 231.972, 157.025],
  ["M9", 231.972, 160.225],
  ["M9", 231.972, 163.425],
  ["M9", 231.972, 166.625],
  ["M9", 288.132, 153.825],
  ["M9", 288.132, 157.025],
  ["M9", 288.132, 160.225],
  ["M9", 288.132, 163.425],
  ["M9", 288.132, 166.625],
  ["M9", 344.292, 153.825],
  ["M9", 344.292, 157.025],
  ["M9", 344.292, 160.225],
  ["M9", 344.292, 163.425],
  ["M9", 344.292, 166.625],
  ["M9", 400.452, 153.825],
  ["M9", 400.452, 157.025],
  ["M9", 400.452, 160.225],
  ["M9", 400.452, 163.425],
  ["M9", 400.452, 166.625],
  ["M9", 456.612, 153.825],
  ["M9", 456.612, 157.025],
  ["M9", 456.612, 160.225],
  ["M9", 456.612, 163.425],
  ["M9", 456.612, 166.625],
  ["M9", 7.332, 203.825],
  ["M9", 7.332, 207.025],
  ["M9", 7.332, 210.225],
  ["M9", 7.332, 213.425],
  ["M9", 7.332, 216.625],
  ["M9", 63.492, 203.825],
  ["M9", 63.492, 207.025],
  ["M9", 63.492, 210.225],
  ["M9", 63.492, 213.425],
  ["M9", 63.492, 216.625],
  ["M9", 119.652, 203.825],
  ["M9", 119.652, 207.025],
  ["M9", 119.652, 210.225],
  ["M9", 119.652, 213.425],
  ["M9", 119.652, 216.625],
  ["M9", 175.812, 203.825],
  ["M9", 175.812, 207.025],
  ["M9", 175.812, 210.225],
  ["M9", 175.812, 213.425],
  ["M9", 175.812, 216.625],
  ["M9", 231.972, 203.825],
  ["M9", 231.972, 207.025],
  ["M9", 231.972, 210.225],
  ["M9", 231.972, 213.425],
  ["M9", 231.972, 216.625],
  ["M9", 288.132, 203.825],
  ["M9", 288.132, 207.025],
  ["M9", 288.132, 210.225],
  ["M9", 288.132, 213.425],
  ["M9", 288.132, 216.625],
  ["M9", 344.292, 203.825],
  ["M9", 344.292, 207.025],
  ["M9", 344.292, 210.225],
  ["M9", 344.292, 213.425],
  ["M9", 344.292, 216.625],
  ["M9", 400.452, 203.825],
  ["M9", 400.452, 207.025],
  ["M9", 400.452, 210.225],
  ["M9", 400.452, 213.425],
  ["M9", 400.452, 216.625],
  ["M9", 456.612, 203.825],
  ["M9", 456.612, 207.025],
  ["M9", 456.612, 210.225],
  ["M9", 456.612, 213.425],
  ["M9", 456.612, 216.625],
  ["M9", 7.332, 253.825],
  ["M9", 7.332, 257.025],
  ["M9", 7.332, 260.225],
  ["M9", 7.332, 263.425],
  ["M9", 7.332, 266.625],
  ["M9", 63.492, 253.825],
  ["M9", 63.492, 257.025],
  ["M9", 63.492, 260.225],
  ["M9", 63.492, 263.425],
  ["M9", 63.492, 266.625],
  ["M9", 119.652, 253.825],
  ["M9", 119.652, 257.025],
  ["M9", 119.652, 260.225],
  ["M9", 119.652, 263.425],
  ["M9", 119.652, 266.625],
  ["M9", 175.812, 253.825],
  ["M9", 175.812, 257.025],
  ["M9", 175.812, 260.225],
  ["M9", 175.812, 263.425],
  ["M9", 175.812, 266.625],
  ["M9", 231.972, 253.825],
  ["M9", 231.972, 257.025],
  ["M9", 231.972, 260.225],
  ["M9", 231.972, 263.425],
  ["M9", 231.972, 266.625],
  ["M9", 288.132, 253.825],
  ["M9", 288.132, 257.025],
  ["M9", 288.132, 260.225],
  ["M9", 288.132, 263.425],
  ["M9", 288.132, 266.625],
  ["M9", 344.292, 253.825],
  ["M9", 344.292, 257.025],
  ["M9", 344.292, 260.225],
  ["M9", 344.292, 263.425],
  ["M9", 344.292, 266.625],
  ["M9", 400.452, 253.825],
  ["M9", 400.452, 257.025],
  ["M9", 400.452, 260.225],
  ["M9", 400.452, 263.425],
  ["M9", 400.452, 266.625],
  ["M9", 456.612, 253.825],
  ["M9", 456.612, 257.025],
  ["M9", 456.612, 260.225],
  ["M9", 456.612, 263.425],
  ["M9", 456.612, 266.625],
  ["M9", 7.332, 303.825],
  ["M9", 7.332, 307.025],
  ["M9", 7.332, 310.225],
  ["M9", 7.332, 313.425],
  ["M9", 7.332, 316.625],
  ["M9", 63.492, 303.825],
  ["M9", 63.492, 307.025],
  ["M9", 63.492, 310.225],
  ["M9", 63.492, 313.425],
  ["M9", 63.492, 316.625],
  ["M9", 119.652, 303.825],
  ["M9", 119.652, 307.025],
  ["M9", 119.652, 310.225],
  ["M9", 119.652, 313.425],
  ["M9", 119.652, 316.625],
  ["M9", 175.812, 303.825],
  ["M9", 175.812, 307.025],
  ["M9", 175.812, 310.225],
  ["M9", 175.812, 313.425],
  ["M9", 175.812, 316.625],
  ["M9", 231.972, 303.825],
  ["M9", 231.972, 307.025],
  ["M9", 231.972, 310.225],
  ["M9", 231.972, 313.425],
  ["M9", 231.972, 316.625],
  ["M9", 288.132, 303.825],
  ["M9", 288.132, 307.025],
  ["M9", 288.132, 310.225],
  ["M9", 288.132, 313.425],
  ["M9", 288.132, 316.625],
  ["M9", 344.292, 303.825],
  ["M9", 344.292, 307.025],
  ["M9", 344.292, 310.225],
  ["M9", 344.292, 313.425],
  ["M9", 344.292, 316.625],
  ["M9", 400.452, 303.825],
  ["M9", 400.452, 307.025],
  ["M9", 400.452, 310.225],
  ["M9", 400.452, 313.425],
  ["M9", 400.452, 316.625],
  ["M9", 456.612, 303.825],
  ["M9", 456.612, 307.025],
  ["M9", 456.612, 310.225],
  ["M9", 456.612, 313.425],
  ["M9", 456.612, 316.625],
  ["M9", 7.332, 353.825],
  ["M9", 7.332, 357.025],
  ["M9", 7.332, 360.225],
  ["M9", 7.332, 363.425],
  ["M9", 7.332, 366.625],
  ["M9", 63.492, 353.825],
  ["M9", 63.492, 357.025],
  ["M9", 63.492, 360.225],
  ["M9", 63.492, 363.425],
  ["M9", 63.492, 366.625],
  ["M9", 119.652, 353.825],
  ["M9", 119.652, 357.025],
  ["M9", 119.652, 360.225],
  ["M9", 119.652, 363.425],
  ["M9", 119.652, 366.625],
  ["M9", 175.812, 353.825],
  ["M9", 175.812, 357.025],
  ["M9", 175.812, 360.225],
  ["M9", 175.812, 363.425],
  ["M9", 175.812, 366.625],
  ["M9", 231.972, 353.825],
  ["M9", 231.972, 357.025],
  ["M9", 231.972, 360.225],
  ["M9", 231.972, 363.425],
  ["M9", 231.972, 366.625],
  ["M9", 288.132, 353.825],
  ["M9", 288.132, 357.025],
  ["M9", 288.132, 360.225],
  ["M9", 288.132, 363.425],
  ["M9", 288.132, 366.625],
  ["M9", 344.292, 353.825],
  ["M9", 344.292, 357.025],
  ["M9", 344.292, 360.225],
  ["M9", 344.292, 363.425],
  ["M9", 344.292, 366.625],
  ["M9", 400.452, 353.825],
  ["M9", 400.452, 357.025],
  ["M9", 400.452, 360.225],
  ["M9", 400.452, 363.425],
  ["M9", 400.452, 366.625],
  ["M9", 456.612, 353.825],
  ["M9", 456.612, 357.025],
  ["M9", 456.612, 360.225],
  ["M9", 456.612, 363.425],
  ["M9", 456.612, 366.625],
  ["M9", 7.332, 403.825],
  ["M9", 7.332, 407.025],
  ["M9", 7.332, 410.225],
  ["M9", 7.332, 413.425],
  ["M9", 7.332, 416.625],
  ["M9", 63.492, 403.825],
  ["M9", 63.492, 407.025],
  ["M9", 63.492, 410.225],
  ["M9", 63.492, 413.425],
  ["M9", 63.492, 416.625],
  ["M9", 119.652, 403.825],
  ["M9", 119.652, 407.025],
  ["M9", 119.652, 410.225],
  ["M9", 119.652, 413.425],
  ["M9", 119.652, 416.625],
  ["M9", 175.812, 403.825],
  ["M9", 175.812, 407.025],
  ["M9", 175.812, 410.225],
  ["M9", 175.812, 413.425],
  ["M9", 175.812, 416.625],
  ["M9", 231.972, 403.825],
  ["M9", 231.972, 407.025],
  ["M9", 231.972, 410.225],
  ["M9", 231.972, 413.425],
  ["M9", 231.972, 416.625],
  ["M9", 288.132, 403.825],
  ["M9", 288.132, 407.025],
  ["M9", 288.132, 410.225],
  ["M9", 288.132, 413.425],
  ["M9", 288.132, 416.625],
  ["M9", 344.292, 403.825],
  ["M9", 344.292, 407.025],
  ["M9", 344.292, 410.225],
  ["M9", 344.292, 413.425],
  ["M9", 344.292, 416.625],
  ["M9", 400.452, 403.825],
  ["M9", 400.452, 407.025],
  ["M9", 400.452, 410.225],
  ["M9", 400.452, 413.425],
  ["M9", 400.452, 416.625],
  ["M9", 456.612, 403.825],
  ["M9", 456.612, 407.025],
  ["M9", 456.612, 410.225],
  ["M9", 456.612, 413.425],
  ["M9", 456.612, 416.625],
  ["M9", 7.332, 453.825],
  ["M9", 7.332, 457.025],
  ["M9", 7.332, 460.225],
  ["M9", 7.332, 463.425],
  ["M9", 7.332, 466.625],
  ["M9", 63.492, 453.825],
  ["M9", 63.492, 457.025],
  ["M9", 63.492, 460.225],
  ["M9", 63.492, 463.425],
  ["M9", 63.492, 466.625],
  ["M9", 119.652, 453.825],
  ["M9", 119.652, 457.025],
  ["M9", 119.652, 460.225],
  ["M9", 119.652, 463.425],
  ["M9", 119.652, 466.625],
  ["M9", 175.812, 453.825],
  ["M9", 175.812, 457.025],
  ["M9", 175.812, 460.225],
  ["M9", 175.812, 463.425],
  ["M9", 175.812, 466.625],
  ["M9", 231.972, 453.825],
  ["M9", 231.972, 457.025],
  ["M9", 231.972, 460.225],
  ["M9", 231.972, 463.425],
  ["M9", 231.972, 466.625],
  ["M9", 288.132, 453.825],
  ["M9", 288.132, 457.025],
  ["M9", 288.132, 460.225],
  ["M9", 288.132, 463.425],
  ["M9", 288.132, 466.625],
  ["M9", 344.292, 453.825],
  ["M9", 344.292, 457.025],
  ["M9", 344.292, 460.225],
  ["M9", 344.292, 463.425],
  ["M9", 344.292, 466.625],
  ["M9", 400.452, 453.825],
  ["M9", 400.452, 457.025],
  ["M9", 400.452, 460.225],
  ["M9", 400.452, 463.425],
  ["M9", 400.452, 466.625],
  ["M9", 456.612, 453.825],
  ["M9", 456.612, 457.025],
  ["M9", 456.612, 460.225],
  ["M9", 456.612, 463.425],
  ["M9", 456.612, 466.625],
]
sources.VSS = [
  ["M9", 4.332, 28.825],
  ["M9", 4.332, 32.025],
  ["M9", 4.332, 35.225],
  ["M9", 4.332, 38.425],
  ["M9", 4.332, 41.625],
  ["M9", 60.492, 28.825],
  ["M9", 60.492, 32.025],
  ["M9", 60.492, 35.225],
  ["M9", 60.492, 38.425],
  ["M9", 60.492, 41.625],
  ["M9", 116.652, 28.825],
  ["M9", 116.652, 32.025],
  ["M9", 116.652, 35.225],
  ["M9", 116.652, 38.425],
  ["M9", 116.652, 41.625],
  ["M9", 172.812, 28.825],
  ["M9", 172.812, 32.025],
  ["M9", 172.812, 35.225],
  ["M9", 172.812, 38.425],
  ["M9", 172.812, 41.625],
  ["M9", 228.972, 28.825],
  ["M9", 228.972, 32.025],
  ["M9", 228.972, 35.225],
  ["M9", 228.972, 38.425],
  ["M9", 228.972, 41.625],
  ["M9", 285.132, 28.825],
  ["M9", 285.132, 32.025],
  ["M9", 285.132, 35.225],
  ["M9", 285.132, 38.425],
  ["M9", 285.132, 41.625],
  ["M9", 341.292, 28.825],
  ["M9", 341.292, 32.025],
  ["M9", 341.292, 35.225],
  ["M9", 341.292, 38.425],
  ["M9", 341.292, 41.625],
  ["M9", 397.452, 28.825],
  ["M9", 397.452, 32.025],
  ["M9", 397.452, 35.225],
  ["M9", 397.452, 38.425],
  ["M9", 397.452, 41.625],
  ["M9", 453.612, 28.825],
  ["M9", 453.612, 32.025],
  ["M9", 453.612, 35.225],
  ["M9", 453.612, 38.425],
  ["M9", 453.612, 41.625],
  ["M9", 4.332, 78.825],
  ["M9", 4.332, 82.025],
  ["M9", 4.332, 85.225],
  ["M9", 4.332, 88.425],
  ["M9", 4.332, 91.625],
  ["M9", 60.492, 78.825],
  ["M9", 60.492, 82.025],
  ["M9", 60.492, 85.225],
  ["M9", 60.492, 88.425],
  ["M9", 60.492, 91.625],
  ["M9", 116.652, 78.825],
  ["M9", 116.652, 82.025],
  ["M9", 116.652, 85.225],
  ["M9", 116.652, 88.425],
  ["M9", 116.652, 91.625],
  ["M9", 172.812, 78.825],
  ["M9", 172.812, 82.025],
  ["M9", 172.812, 85.225],
  ["M9", 172.812, 88.425],
  ["M9", 172.812, 91.625],
  ["M9", 228.972, 78.825],
  ["M9", 228.972, 82.025],
  ["M9", 228.972, 85.225],
  ["M9", 228.972, 88.425],
  ["M9", 228.972, 91.625],
  ["M9", 285.132, 78.825],
  ["M9", 285.132, 82.025],
  ["M9", 285.132, 85.225],
  ["M9", 285.132, 88.425],
  ["M9", 285.132, 91.625],
  ["M9", 341.292, 78.825],
  ["M9", 341.292, 82.025],
  ["M9", 341.292, 85.225],
  ["M9", 341.292, 88.425],
  ["M9", 341.292, 91.625],
  ["M9", 397.452, 78.825],
  ["M9", 397.452, 82.025],
  ["M9", 397.452, 85.225],
  ["M9", 397.452, 88.425],
  ["M9", 397.452, 91.625],
  ["M9", 453.612, 78.825],
  ["M9", 453.612, 82.025],
  ["M9", 453.612, 85.225],
  ["M9", 453.612, 88.425],
  ["M9", 453.612, 91.625],
  ["M9", 4.332, 128.825],
  ["M9", 4.332, 132.025],
  ["M9", 4.332, 135.225],
  ["M9", 4.332, 138.425],
  ["M9", 4.332, 141.625],
  ["M9", 60.492, 128.825],
  ["M9", 60.492, 132.025],
  ["M9", 60.492, 135.225],
  ["M9", 60.492, 138.425],
  ["M9", 60.492, 141.625],
  ["M9", 116.652, 128.825],
  ["M9", 116.652, 132.025],
  ["M9", 116.652, 135.225],
  ["M9", 116.652, 138.425],
  ["M9", 116.652, 141.625],
  ["M9", 172.812, 128.825],
  ["M9", 172.812, 132.025],
  ["M9", 172.812, 135.225],
  ["M9", 172.812, 138.425],
  ["M9", 172.812, 141.625],
  ["M9", 228.972, 128.825],
  ["M9", 228.972, 132.025],
  ["M9", 228.972, 135.225],
  ["M9", 228.972, 138.425],
  ["M9", 228.972, 141.625],
  ["M9", 285.132, 128.825],
  ["M9", 285.132, 132.025],
  ["M9", 285.132, 135.225],
  ["M9", 285.132, 138.425],
  ["M9", 285.132, 141.625],
  ["M9", 341.292, 128.825],
  ["M9", 341.292, 132.025],
  ["M9", 341.292, 135.225],
  ["M9", 341.292, 138.425],
  ["M9", 341.292, 141.625],
  ["M9", 397.452, 128.825],
  ["M9", 397.452, 132.025],
  ["M9", 397.452, 135.225],
  ["M9", 397.452, 138.425],
  ["M9", 397.452, 141.625],
  ["M9", 453.612, 128.825],
  ["M9", 453.612, 132.025],
  ["M9", 453.612, 135.225],
  ["M9", 453.612, 138.425],
  ["M9", 453.612, 141.625],
  ["M9", 4.332, 178.825],
  ["M9", 4.332, 182.025],
  ["M9", 4.332, 185.225],
  ["M9", 4.332, 188.425],
  ["M9", 4.332, 191.625],
  ["M9", 60.492, 178.825],
  ["M9", 60.492, 182.025],
  ["M9", 60.492, 185.225],
  ["M9", 60.492, 188.425],
  ["M9", 60.492, 191.625],
  ["M9", 116.652, 178.825],
  ["M9", 116.652, 182.025],
  ["M9", 116.652, 185.225],
  ["M9", 116.652, 188.425],
  ["M9", 116.652, 191.625],
  ["M9", 172.812, 178.825],
  ["M9", 172.812, 182.025],
  ["M9", 172.812, 185.225],
  ["M9", 172.812, 188.425],
  ["M9", 172.812, 191.625],
  ["M9", 228.972, 178.825],
  ["M9", 228.972, 182.025],
  ["M9", 228.972, 185.225],
  ["M9", 228.972, 188.425],
  ["M9", 228.972, 191.625],
  ["M9", 285.132, 178.825],
  ["M9", 285.132, 182.025],
  ["M9", 285.132, 185.225],
  ["M9", 285.132, 188.425],
  ["M9", 285.132, 191.625],
  ["M9", 341.292, 178.825],
  ["M9", 341.292, 182.025],
  ["M9", 341.292, 185.225],
  ["M9", 341.292, 188.425],
  ["M9", 341.292, 191.625],
  ["M9", 397.452, 178.825],
  ["M9", 397.452, 182.025],
  ["M9", 397.452, 185.225],
  ["M9", 397.452, 188.425],
  ["M9", 397.452, 191.625],
  ["M9", 453.612, 178.825],
  ["M9", 453.612, 182.025],
  ["M9", 453.612, 185.225],
  ["M9", 453.612, 188.425],
  ["M9", 453.612, 191.625],
  ["M9", 4.332, 228.825],
  ["M9", 4.332, 232.025],
  ["M9", 4.332, 235.225],
  ["M9", 4.332, 238.425],
  ["M9", 4.332, 241.625],
  ["M9", 60.492, 228.825],
  ["M9", 60.492, 232.025],
  ["M9", 60.492, 235.225],
  ["M9", 60.492, 238.425],
  ["M9", 60.492, 241.625],
  ["M9", 116.652, 228.825],
  ["M9", 116.652, 232.025],
  ["M9", 116.652, 235.225],
  ["M9", 116.652, 238.425],
  ["M9", 116.652, 241.625],
  ["M9", 172.812, 228.825],
  ["M9", 172.812, 232.025],
  ["M9", 172.812, 235.225],
  ["M9", 172.812, 238.425],
  ["M9", 172.812, 241.625],
  ["M9", 228.972, 228.825],
  ["M9", 228.972, 232.025],
  ["M9", 228.972, 235.225],
  ["M9", 228.972, 238.425],
  ["M9", 228.972, 241.625],
  ["M9", 285.132, 228.825],
  ["M9", 285.132, 232.025],
  ["M9", 285.132, 235.225],
  ["M9", 285.132, 238.425],
  ["M9", 285.132, 241.625],
  ["M9", 341.292, 228.825],
  ["M9", 341.292, 232.025],
  ["M9", 341.292, 235.225],
  ["M9", 341.292, 238.425],
  ["M9", 341.292, 241.625],
  ["M9", 397.452, 228.825],
  ["M9", 397.452, 232.025],
  ["M9", 397.452, 235.225],
  ["M9", 397.452, 238.425],
  ["M9", 397.452, 241.625],
  ["M9", 453.612, 228.825],
  ["M9", 453.612, 232.025],
  ["M9", 453.612, 235.225],
  ["M9", 453.612, 238.425],
  ["M9", 453.612, 241.625],
  ["M9", 4.332, 278.825],
  ["M9", 4.332, 282.025],
  ["M9", 4.332, 285.225],
  ["M9", 4.332, 288.425],
  ["M9", 4.332, 291.625],
  ["M9", 60.492, 278.825],
  ["M9", 60.492, 282.025],
  ["M9", 60.492, 285.225],
  ["M9", 60.492, 288.425],
  ["M9", 60.492, 291.625],
  ["M9", 116.652, 278.825],
  ["M9", 116.652, 282.025],
  ["M9", 116.652, 285.225],
  ["M9", 116.652, 288.425],
  ["M9", 116.652, 291.625],
  ["M9", 172.812, 278.825],
  ["M9", 172.812, 282.025],
  ["M9", 172.812, 285.225],
  ["M9", 172.812, 288.425],
  ["M9", 172.812, 291.625],
  ["M9", 228.972, 278.825],
  ["M9", 228.972, 282.025],
  ["M9", 228.972, 285.225],
  ["M9", 228.972, 288.425],
  ["M9", 228.972, 291.625],
  ["M9", 285.132, 278.825],
  ["M9", 285.132, 282.025],
  ["M9", 285.132, 285.225],
  ["M9", 285.132, 288.425],
  ["M9", 285.132, 291.625],
  ["M9", 341.292, 278.825],
  ["M9", 341.292, 282.025],
  ["M9", 341.292, 285.225],
  ["M9", 341.292, 288.425],
  ["M9", 341.292, 291.625],
  ["M9", 397.452, 278.825],
  ["M9", 397.452, 282.025],
  ["M9", 397.452, 285.225],
  ["M9", 397.452, 288.425],
  ["M9", 397.452, 291.625],
  ["M9", 453.612, 278.825],
  ["M9", 453.612, 282.025],
  ["M9", 453.612, 285.225],
  ["M9", 453.612, 288.425],
  ["M9", 453.612, 291.625],
  ["M9", 4.332, 328.825],
  ["M9", 4.332, 332.025],
  ["M9", 4.332, 335.225],
  ["M9", 4.332, 338.425],
  ["M9", 4.332, 341.625],
  ["M9", 60.492, 328.825],
  ["M9", 60.492, 332.025],
  ["M9", 60.492, 335.225],
  ["M9", 60.492, 338.425],
  ["M9", 60.492, 341.625],
  ["M9", 116.652, 328.825],
  ["M9", 116.652, 332.025],
  ["M9", 116.652, 335.225],
  ["M9", 116.652, 338.425],
  ["M9", 116.652, 341.625],
  ["M9", 172.812, 328.825],
  ["M9", 172.812, 332.025],
  ["M9", 172.812, 335.225],
  ["M9", 172.812, 338.425],
  ["M9", 172.812, 341.625],
  ["M9", 228.972, 328.825],
  ["M9", 228.972, 332.025],
  ["M9", 228.972, 335.225],
  ["M9", 228.972, 338.425],
  ["M9", 228.972, 341.625],
  ["M9", 285.132, 328.825],
  ["M9", 285.132, 332.025],
  ["M9", 285.132, 335.225],
  ["M9", 285.132, 338.425],
  ["M9", 285.132, 341.625],
  ["M9", 341.292, 328.825],
  ["M9", 341.292, 332.025],
  ["M9", 341.292, 335.225],
  ["M9", 341.292, 338.425],
  ["M9", 341.292, 341.625],
  ["M9", 397.452, 328.825],
  ["M9", 397.452, 332.025],
  ["M9", 397.452, 335.225],
  ["M9", 397.452, 338.425],
  ["M9", 397.452, 341.625],
  ["M9", 453.612, 328.825],
  ["M9", 453.612, 332.025],
  ["M9", 453.612, 335.225],
  ["M9", 453.612, 338.425],
  ["M9", 453.612, 341.625],
  ["M9", 4.332, 378.825],
  ["M9", 4.332, 382.025],
  ["M9", 4.332, 385.225],
  ["M9", 4.332, 388.425],
  ["M9", 4.332, 391.625],
  ["M9", 60.492, 378.825],
  ["M9", 60.492, 382.025],
  ["M9", 60.492, 385.225],
  ["M9", 60.492, 388.425],
  ["M9", 60.492, 391.625],
  ["M9", 116.652, 378.825],
  ["M9", 116.652, 382.025],
  ["M9", 116.652, 385.225],
  ["M9", 116.652, 388.425],
  ["M9", 116.652, 391.625],
  ["M9", 172.812, 378.825],
  ["M9", 172.812, 382.025],
  ["M9", 172.812, 385.225],
  ["M9", 172.812, 388.425],
  ["M9", 172.812, 391.625],
  ["M9", 228.972, 378.825],
  ["M9", 228.972, 382.025],
  ["M9", 228.972, 385.225],
  ["M9", 228.972, 388.425],
  ["M9", 228.972, 391.625],
  ["M9", 285.132, 378.825],
  ["M9", 285.132, 382.025],
  ["M9", 285.132, 385.225],
  ["M9", 285.132, 388.425],
  ["M9", 285.132, 391.625],
  ["M9", 341.292, 378.825],
  ["M9", 341.292, 382.025],
  ["M9", 341.292, 385.225],
  ["M9", 341.292, 388.425],
  ["M9", 341.292, 391.625],
  ["M9", 397.452, 378.825],
  ["M9", 397.452, 382.025],
  ["M9", 397.452, 385.225],
  ["M9", 397.452, 388.425],
  ["M9", 397.452, 391.625],
  ["M9", 453.612, 378.825],
  ["M9", 453.612, 382.025],
  ["M9", 453.612, 385.225],
  ["M9", 453.612, 388.425],
  ["M9", 453.612, 391.625],
  ["M9", 4.332, 428.825],
  ["M9", 4.332, 432.025],
  ["M9", 4.332, 435.225],
  ["M9", 4.332, 438.425],
  ["M9", 4.332, 441.625],
  ["M9", 60.492, 428.825],
  ["M9", 60.492, 432.025],
  ["M9", 60.492, 435.225],
  ["M9", 60.492, 438.425],
  ["M9", 60.492, 441.625],
  ["M9", 116.652, 428.825],
  ["M9", 116.652, 432.025],
  ["M9", 116.652, 435.225],
  ["M9", 116.652, 438.425],
  ["M9", 116.652, 441.625],
  ["M9", 172.812, 428.825],
  ["M9", 172.812, 432.025],
  ["M9", 172.812, 435.225],
  ["M9", 172.812, 438.425],
  ["M9", 172.812, 441.625],
  ["M9", 228.972, 428.825],
  ["M9", 228.972, 432.025],
  ["M9", 228.972, 435.225],
  ["M9", 228.972, 438.425],
  ["M9", 228.972, 441.625],
  ["M9", 285.132, 428.825],
  ["M9", 285.132, 432.025],
  ["M9", 285.132, 435.225],
  ["M9", 285.132, 438.425],
  ["M9", 285.132, 441.625],
  ["M9", 341.292, 428.825],
  ["M9", 341.292, 432.025],
  ["M9", 341.292, 435.225],
  ["M9", 341.292, 438.425],
  ["M9", 341.292, 441.625],
  ["M9", 397.452, 428.825],
  ["M9", 397.452, 432.025],
  ["M9", 397.452, 435.225],
  ["M9", 397.452, 438.425],
  ["M9", 397.452, 441.625],
  ["M9", 453.612, 428.825],
  ["M9", 453.612, 432.025],
  ["M9", 453.612, 435.225],
  ["M9", 453.612, 438.425],
  ["M9", 453.612, 441.625],
  ["M9", 4.332, 478.825],
  ["M9", 4.332, 482.025],
  ["M9", 4.332, 485.225],
  ["M9", 4.332, 488.425],
  ["M9", 4.332, 491.625],
  ["M9", 60.492, 478.825],
  ["M9", 60.492, 482.025],
  ["M9", 60.492, 485.225],
  ["M9", 60.492, 488.425],
  ["M9", 60.492, 491.625],
  ["M9", 116.652, 478.825],
  ["M9", 116.652, 482.025],
  ["M9", 116.652, 485.225],
  ["M9", 116.652, 488.425],
  ["M9", 116.652, 491.625],
  ["M9", 172.812, 478.825],
  ["M9", 172.812, 482.025],
  ["M9", 172.812, 485.225],
  ["M9", 172.812, 488.425],
  ["M9", 172.812, 491.625],
  ["M9", 228.972, 478.825],
  ["M9", 228.972, 482.025],
  ["M9", 228.972, 485.225],
  ["M9", 228.972, 488.425],
  ["M9", 228.972, 491.625],
  ["M9", 285.132, 478.825],
  ["M9", 285.132, 482.025],
  ["M9", 285.132, 485.225],
  ["M9", 285.132, 488.425],
  ["M9", 285.132, 491.625],
  ["M9", 341.292, 478.825],
  ["M9", 341.292, 482.025],
  ["M9", 341.292, 485.225],
  ["M9", 341.292, 488.425],
  ["M9", 341.292, 491.625],
  ["M9", 397.452, 478.825],
  ["M9", 397.452, 482.025],
  ["M9", 397.452, 485.225],
  ["M9", 397.452, 488.425],
  ["M9", 397.452, 491.625],
  ["M9", 453.612, 478.825],
  ["M9", 453.612, 482.025],
  ["M9", 453.612, 485.225],
  ["M9", 453.612, 488.425],
  ["M9", 453.612, 491.625],
]
