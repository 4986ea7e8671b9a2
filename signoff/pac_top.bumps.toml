# Bump feed points of pac_top, written by flow/scripts/top_bump_sources.tcl from the power grid.
[power]
sources.VDD = [
  ["M9", 20.336, 16.050],
  ["M9", 20.336, 20.050],
  ["M9", 20.336, 24.050],
  ["M9", 20.336, 28.050],
  ["M9", 12.736, 16.050],
  ["M9", 12.736, 20.050],
  ["M9", 12.736, 24.050],
  ["M9", 12.736, 28.050],
  ["M9", 120.336, 16.050],
  ["M9", 120.336, 20.050],
  ["M9", 120.336, 24.050],
  ["M9", 120.336, 28.050],
  ["M9", 112.736, 16.050],
  ["M9", 112.736, 20.050],
  ["M9", 112.736, 24.050],
  ["M9", 112.736, 28.050],
  ["M9", 220.336, 16.050],
  ["M9", 220.336, 20.050],
  ["M9", 220.336, 24.050],
  ["M9", 220.336, 28.050],
  ["M9", 212.736, 16.050],
  ["M9", 212.736, 20.050],
  ["M9", 212.736, 24.050],
  ["M9", 212.736, 28.050],
  ["M9", 320.336, 16.050],
  ["M9", 320.336, 20.050],
  ["M9", 320.336, 24.050],
  ["M9", 320.336, 28.050],
  ["M9", 312.736, 16.050],
  ["M9", 312.736, 20.050],
  ["M9", 312.736, 24.050],
  ["M9", 312.736, 28.050],
  ["M9", 420.336, 16.050],
  ["M9", 420.336, 20.050],
  ["M9", 420.336, 24.050],
  ["M9", 420.336, 28.050],
  ["M9", 412.736, 16.050],
  ["M9", 412.736, 20.050],
  ["M9", 412.736, 24.050],
  ["M9", 412.736, 28.050],
  ["M9", 520.336, 16.050],
  ["M9", 520.336, 20.050],
  ["M9", 520.336, 24.050],
  ["M9", 520.336, 28.050],
  ["M9", 512.736, 16.050],
  ["M9", 512.736, 20.050],
  ["M9", 512.736, 24.050],
  ["M9", 512.736, 28.050],
  ["M9", 70.336, 66.050],
  ["M9", 70.336, 70.050],
  ["M9", 70.336, 74.050],
  ["M9", 70.336, 78.050],
  ["M9", 62.736, 66.050],
  ["M9", 62.736, 70.050],
  ["M9", 62.736, 74.050],
  ["M9", 62.736, 78.050],
  ["M9", 170.336, 66.050],
  ["M9", 170.336, 70.050],
  ["M9", 170.336, 74.050],
  ["M9", 170.336, 78.050],
  ["M9", 162.736, 66.050],
  ["M9", 162.736, 70.050],
  ["M9", 162.736, 74.050],
  ["M9", 162.736, 78.050],
  ["M9", 270.336, 66.050],
  ["M9", 270.336, 70.050],
  ["M9", 270.336, 74.050],
  ["M9", 270.336, 78.050],
  ["M9", 262.736, 66.050],
  ["M9", 262.736, 70.050],
  ["M9", 262.736, 74.050],
  ["M9", 262.736, 78.050],
  ["M9", 370.336, 66.050],
  ["M9", 370.336, 70.050],
  ["M9", 370.336, 74.050],
  ["M9", 370.336, 78.050],
  ["M9", 362.736, 66.050],
  ["M9", 362.736, 70.050],
  ["M9", 362.736, 74.050],
  ["M9", 362.736, 78.050],
  ["M9", 470.336, 66.050],
  ["M9", 470.336, 70.050],
  ["M9", 470.336, 74.050],
  ["M9", 470.336, 78.050],
  ["M9", 462.736, 66.050],
  ["M9", 462.736, 70.050],
  ["M9", 462.736, 74.050],
  ["M9", 462.736, 78.050],
  ["M9", 570.336, 66.050],
  ["M9", 570.336, 70.050],
  ["M9", 570.336, 74.050],
  ["M9", 570.336, 78.050],
  ["M9", 562.736, 66.050],
  ["M9", 562.736, 70.050],
  ["M9", 562.736, 74.050],
  ["M9", 562.736, 78.050],
  ["M9", 20.336, 116.050],
  ["M9", 20.336, 120.050],
  ["M9", 20.336, 124.050],
  ["M9", 20.336, 128.050],
  ["M9", 12.736, 116.050],
  ["M9", 12.736, 120.050],
  ["M9", 12.736, 124.050],
  ["M9", 12.736, 128.050],
  ["M9", 120.336, 116.050],
  ["M9", 120.336, 120.050],
  ["M9", 120.336, 124.050],
  ["M9", 120.336, 128.050],
  ["M9", 112.736, 116.050],
  ["M9", 112.736, 120.050],
  ["M9", 112.736, 124.050],
  ["M9", 112.736, 128.050],
  ["M9", 220.336, 116.050],
  ["M9", 220.336, 120.050],
  ["M9", 220.336, 124.050],
  ["M9", 220.336, 128.050],
  ["M9", 212.736, 116.050],
  ["M9", 212.736, 120.050],
  ["M9", 212.736, 124.050],
  ["M9", 212.736, 128.050],
  ["M9", 320.336, 116.050],
  ["M9", 320.336, 120.050],
  ["M9", 320.336, 124.050],
  ["M9", 320.336, 128.050],
  ["M9", 312.736, 116.050],
  ["M9", 312.736, 120.050],
  ["M9", 312.736, 124.050],
  ["M9", 312.736, 128.050],
  ["M9", 420.336, 116.050],
  ["M9", 420.336, 120.050],
  ["M9", 420.336, 124.050],
  ["M9", 420.336, 128.050],
  ["M9", 412.736, 116.050],
  ["M9", 412.736, 120.050],
  ["M9", 412.736, 124.050],
  ["M9", 412.736, 128.050],
  ["M9", 520.336, 116.050],
  ["M9", 520.336, 120.050],
  ["M9", 520.336, 124.050],
  ["M9", 520.336, 128.050],
  ["M9", 512.736, 116.050],
  ["M9", 512.736, 120.050],
  ["M9", 512.736, 124.050],
  ["M9", 512.736, 128.050],
  ["M9", 70.336, 166.050],
  ["M9", 70.336, 170.050],
  ["M9", 70.336, 174.050],
  ["M9", 70.336, 178.050],
  ["M9", 62.736, 166.050],
  ["M9", 62.736, 170.050],
  ["M9", 62.736, 174.050],
  ["M9", 62.736, 178.050],
  ["M9", 170.336, 166.050],
  ["M9", 170.336, 170.050],
  ["M9", 170.336, 174.050],
  ["M9", 170.336, 178.050],
  ["M9", 162.736, 166.050],
  ["M9", 162.736, 170.050],
  ["M9", 162.736, 174.050],
  ["M9", 162.736, 178.050],
  ["M9", 270.336, 166.050],
  ["M9", 270.336, 170.050],
  ["M9", 270.336, 174.050],
  ["M9", 270.336, 178.050],
  ["M9", 262.736, 166.050],
  ["M9", 262.736, 170.050],
  ["M9", 262.736, 174.050],
  ["M9", 262.736, 178.050],
  ["M9", 370.336, 166.050],
  ["M9", 370.336, 170.050],
  ["M9", 370.336, 174.050],
  ["M9", 370.336, 178.050],
  ["M9", 362.736, 166.050],
  ["M9", 362.736, 170.050],
  ["M9", 362.736, 174.050],
  ["M9", 362.736, 178.050],
  ["M9", 470.336, 166.050],
  ["M9", 470.336, 170.050],
  ["M9", 470.336, 174.050],
  ["M9", 470.336, 178.050],
  ["M9", 462.736, 166.050],
  ["M9", 462.736, 170.050],
  ["M9", 462.736, 174.050],
  ["M9", 462.736, 178.050],
  ["M9", 570.336, 166.050],
  ["M9", 570.336, 170.050],
  ["M9", 570.336, 174.050],
  ["M9", 570.336, 178.050],
  ["M9", 562.736, 166.050],
  ["M9", 562.736, 170.050],
  ["M9", 562.736, 174.050],
  ["M9", 562.736, 178.050],
  ["M9", 20.336, 216.050],
  ["M9", 20.336, 220.050],
  ["M9", 20.336, 224.050],
  ["M9", 20.336, 228.050],
  ["M9", 12.736, 216.050],
  ["M9", 12.736, 220.050],
  ["M9", 12.736, 224.050],
  ["M9", 12.736, 228.050],
  ["M9", 120.336, 216.050],
  ["M9", 120.336, 220.050],
  ["M9", 120.336, 224.050],
  ["M9", 120.336, 228.050],
  ["M9", 112.736, 216.050],
  ["M9", 112.736, 220.050],
  ["M9", 112.736, 224.050],
  ["M9", 112.736, 228.050],
  ["M9", 220.336, 216.050],
  ["M9", 220.336, 220.050],
  ["M9", 220.336, 224.050],
  ["M9", 220.336, 228.050],
  ["M9", 212.736, 216.050],
  ["M9", 212.736, 220.050],
  ["M9", 212.736, 224.050],
  ["M9", 212.736, 228.050],
  ["M9", 320.336, 216.050],
  ["M9", 320.336, 220.050],
  ["M9", 320.336, 224.050],
  ["M9", 320.336, 228.050],
  ["M9", 312.736, 216.050],
  ["M9", 312.736, 220.050],
  ["M9", 312.736, 224.050],
  ["M9", 312.736, 228.050],
  ["M9", 420.336, 216.050],
  ["M9", 420.336, 220.050],
  ["M9", 420.336, 224.050],
  ["M9", 420.336, 228.050],
  ["M9", 412.736, 216.050],
  ["M9", 412.736, 220.050],
  ["M9", 412.736, 224.050],
  ["M9", 412.736, 228.050],
  ["M9", 520.336, 216.050],
  ["M9", 520.336, 220.050],
  ["M9", 520.336, 224.050],
  ["M9", 520.336, 228.050],
  ["M9", 512.736, 216.050],
  ["M9", 512.736, 220.050],
  ["M9", 512.736, 224.050],
  ["M9", 512.736, 228.050],
  ["M9", 70.336, 266.050],
  ["M9", 70.336, 270.050],
  ["M9", 70.336, 274.050],
  ["M9", 70.336, 278.050],
  ["M9", 62.736, 266.050],
  ["M9", 62.736, 270.050],
  ["M9", 62.736, 274.050],
  ["M9", 62.736, 278.050],
  ["M9", 170.336, 266.050],
  ["M9", 170.336, 270.050],
  ["M9", 170.336, 274.050],
  ["M9", 170.336, 278.050],
  ["M9", 162.736, 266.050],
  ["M9", 162.736, 270.050],
  ["M9", 162.736, 274.050],
  ["M9", 162.736, 278.050],
  ["M9", 270.336, 266.050],
  ["M9", 270.336, 270.050],
  ["M9", 270.336, 274.050],
  ["M9", 270.336, 278.050],
  ["M9", 262.736, 266.050],
  ["M9", 262.736, 270.050],
  ["M9", 262.736, 274.050],
  ["M9", 262.736, 278.050],
  ["M9", 370.336, 266.050],
  ["M9", 370.336, 270.050],
  ["M9", 370.336, 274.050],
  ["M9", 370.336, 278.050],
  ["M9", 362.736, 266.050],
  ["M9", 362.736, 270.050],
  ["M9", 362.736, 274.050],
  ["M9", 362.736, 278.050],
  ["M9", 470.336, 266.050],
  ["M9", 470.336, 270.050],
  ["M9", 470.336, 274.050],
  ["M9", 470.336, 278.050],
  ["M9", 462.736, 266.050],
  ["M9", 462.736, 270.050],
  ["M9", 462.736, 274.050],
  ["M9", 462.736, 278.050],
  ["M9", 570.336, 266.050],
  ["M9", 570.336, 270.050],
  ["M9", 570.336, 274.050],
  ["M9", 570.336, 278.050],
  ["M9", 562.736, 266.050],
  ["M9", 562.736, 270.050],
  ["M9", 562.736, 274.050],
  ["M9", 562.736, 278.050],
  ["M9", 20.336, 316.050],
  ["M9", 20.336, 320.050],
  ["M9", 20.336, 324.050],
  ["M9", 20.336, 328.050],
  ["M9", 12.736, 316.050],
  ["M9", 12.736, 320.050],
  ["M9", 12.736, 324.050],
  ["M9", 12.736, 328.050],
  ["M9", 120.336, 316.050],
  ["M9", 120.336, 320.050],
  ["M9", 120.336, 324.050],
  ["M9", 120.336, 328.050],
  ["M9", 112.736, 316.050],
  ["M9", 112.736, 320.050],
  ["M9", 112.736, 324.050],
  ["M9", 112.736, 328.050],
  ["M9", 220.336, 316.050],
  ["M9", 220.336, 320.050],
  ["M9", 220.336, 324.050],
  ["M9", 220.336, 328.050],
  ["M9", 212.736, 316.050],
  ["M9", 212.736, 320.050],
  ["M9", 212.736, 324.050],
  ["M9", 212.736, 328.050],
  ["M9", 320.336, 316.050],
  ["M9", 320.336, 320.050],
  ["M9", 320.336, 324.050],
  ["M9", 320.336, 328.050],
  ["M9", 312.736, 316.050],
  ["M9", 312.736, 320.050],
  ["M9", 312.736, 324.050],
  ["M9", 312.736, 328.050],
  ["M9", 420.336, 316.050],
  ["M9", 420.336, 320.050],
  ["M9", 420.336, 324.050],
  ["M9", 420.336, 328.050],
  ["M9", 412.736, 316.050],
  ["M9", 412.736, 320.050],
  ["M9", 412.736, 324.050],
  ["M9", 412.736, 328.050],
  ["M9", 520.336, 316.050],
  ["M9", 520.336, 320.050],
  ["M9", 520.336, 324.050],
  ["M9", 520.336, 328.050],
  ["M9", 512.736, 316.050],
  ["M9", 512.736, 320.050],
  ["M9", 512.736, 324.050],
  ["M9", 512.736, 328.050],
  ["M9", 70.336, 366.050],
  ["M9", 70.336, 370.050],
  ["M9", 70.336, 374.050],
  ["M9", 70.336, 378.050],
  ["M9", 62.736, 366.050],
  ["M9", 62.736, 370.050],
  ["M9", 62.736, 374.050],
  ["M9", 62.736, 378.050],
  ["M9", 170.336, 366.050],
  ["M9", 170.336, 370.050],
  ["M9", 170.336, 374.050],
  ["M9", 170.336, 378.050],
  ["M9", 162.736, 366.050],
  ["M9", 162.736, 370.050],
  ["M9", 162.736, 374.050],
  ["M9", 162.736, 378.050],
  ["M9", 270.336, 366.050],
  ["M9", 270.336, 370.050],
  ["M9", 270.336, 374.050],
  ["M9", 270.336, 378.050],
  ["M9", 262.736, 366.050],
  ["M9", 262.736, 370.050],
  ["M9", 262.736, 374.050],
  ["M9", 262.736, 378.050],
  ["M9", 370.336, 366.050],
  ["M9", 370.336, 370.050],
  ["M9", 370.336, 374.050],
  ["M9", 370.336, 378.050],
  ["M9", 362.736, 366.050],
  ["M9", 362.736, 370.050],
  ["M9", 362.736, 374.050],
  ["M9", 362.736, 378.050],
  ["M9", 470.336, 366.050],
  ["M9", 470.336, 370.050],
  ["M9", 470.336, 374.050],
  ["M9", 470.336, 378.050],
  ["M9", 462.736, 366.050],
  ["M9", 462.736, 370.050],
  ["M9", 462.736, 374.050],
  ["M9", 462.736, 378.050],
  ["M9", 570.336, 366.050],
  ["M9", 570.336, 370.050],
  ["M9", 570.336, 374.050],
  ["M9", 570.336, 378.050],
  ["M9", 562.736, 366.050],
  ["M9", 562.736, 370.050],
  ["M9", 562.736, 374.050],
  ["M9", 562.736, 378.050],
  ["M9", 20.336, 416.050],
  ["M9", 20.336, 420.050],
  ["M9", 20.336, 424.050],
  ["M9", 20.336, 428.050],
  ["M9", 12.736, 416.050],
  ["M9", 12.736, 420.050],
  ["M9", 12.736, 424.050],
  ["M9", 12.736, 428.050],
  ["M9", 120.336, 416.050],
  ["M9", 120.336, 420.050],
  ["M9", 120.336, 424.050],
  ["M9", 120.336, 428.050],
  ["M9", 112.736, 416.050],
  ["M9", 112.736, 420.050],
  ["M9", 112.736, 424.050],
  ["M9", 112.736, 428.050],
  ["M9", 220.336, 416.050],
  ["M9", 220.336, 420.050],
  ["M9", 220.336, 424.050],
  ["M9", 220.336, 428.050],
  ["M9", 212.736, 416.050],
  ["M9", 212.736, 420.050],
  ["M9", 212.736, 424.050],
  ["M9", 212.736, 428.050],
  ["M9", 320.336, 416.050],
  ["M9", 320.336, 420.050],
  ["M9", 320.336, 424.050],
  ["M9", 320.336, 428.050],
  ["M9", 312.736, 416.050],
  ["M9", 312.736, 420.050],
  ["M9", 312.736, 424.050],
  ["M9", 312.736, 428.050],
  ["M9", 420.336, 416.050],
  ["M9", 420.336, 420.050],
  ["M9", 420.336, 424.050],
  ["M9", 420.336, 428.050],
  ["M9", 412.736, 416.050],
  ["M9", 412.736, 420.050],
  ["M9", 412.736, 424.050],
  ["M9", 412.736, 428.050],
  ["M9", 520.336, 416.050],
  ["M9", 520.336, 420.050],
  ["M9", 520.336, 424.050],
  ["M9", 520.336, 428.050],
  ["M9", 512.736, 416.050],
  ["M9", 512.736, 420.050],
  ["M9", 512.736, 424.050],
  ["M9", 512.736, 428.050],
  ["M9", 70.336, 466.050],
  ["M9", 70.336, 470.050],
  ["M9", 70.336, 474.050],
  ["M9", 70.336, 478.050],
  ["M9", 62.736, 466.050],
  ["M9", 62.736, 470.050],
  ["M9", 62.736, 474.050],
  ["M9", 62.736, 478.050],
  ["M9", 170.336, 466.050],
  ["M9", 170.336, 470.050],
  ["M9", 170.336, 474.050],
  ["M9", 170.336, 478.050],
  ["M9", 162.736, 466.050],
  ["M9", 162.736, 470.050],
  ["M9", 162.736, 474.050],
  ["M9", 162.736, 478.050],
  ["M9", 270.336, 466.050],
  ["M9", 270.336, 470.050],
  ["M9", 270.336, 474.050],
  ["M9", 270.336, 478.050],
  ["M9", 262.736, 466.050],
  ["M9", 262.736, 470.050],
  ["M9", 262.736, 474.050],
  ["M9", 262.736, 478.050],
  ["M9", 370.336, 466.050],
  ["M9", 370.336, 470.050],
  ["M9", 370.336, 474.050],
  ["M9", 370.336, 478.050],
  ["M9", 362.736, 466.050],
  ["M9", 362.736, 470.050],
  ["M9", 362.736, 474.050],
  ["M9", 362.736, 478.050],
  ["M9", 470.336, 466.050],
  ["M9", 470.336, 470.050],
  ["M9", 470.336, 474.050],
  ["M9", 470.336, 478.050],
  ["M9", 462.736, 466.050],
  ["M9", 462.736, 470.050],
  ["M9", 462.736, 474.050],
  ["M9", 462.736, 478.050],
  ["M9", 570.336, 466.050],
  ["M9", 570.336, 470.050],
  ["M9", 570.336, 474.050],
  ["M9", 570.336, 478.050],
  ["M9", 562.736, 466.050],
  ["M9", 562.736, 470.050],
  ["M9", 562.736, 474.050],
  ["M9", 562.736, 478.050],
]
sources.VSS = [
  ["M9", 74.136, 16.050],
  ["M9", 74.136, 20.050],
  ["M9", 74.136, 24.050],
  ["M9", 74.136, 28.050],
  ["M9", 66.536, 16.050],
  ["M9", 66.536, 20.050],
  ["M9", 66.536, 24.050],
  ["M9", 66.536, 28.050],
  ["M9", 174.136, 16.050],
  ["M9", 174.136, 20.050],
  ["M9", 174.136, 24.050],
  ["M9", 174.136, 28.050],
  ["M9", 166.536, 16.050],
  ["M9", 166.536, 20.050],
  ["M9", 166.536, 24.050],
  ["M9", 166.536, 28.050],
  ["M9", 274.136, 16.050],
  ["M9", 274.136, 20.050],
  ["M9", 274.136, 24.050],
  ["M9", 274.136, 28.050],
  ["M9", 266.536, 16.050],
  ["M9", 266.536, 20.050],
  ["M9", 266.536, 24.050],
  ["M9", 266.536, 28.050],
  ["M9", 374.136, 16.050],
  ["M9", 374.136, 20.050],
  ["M9", 374.136, 24.050],
  ["M9", 374.136, 28.050],
  ["M9", 366.536, 16.050],
  ["M9", 366.536, 20.050],
  ["M9", 366.536, 24.050],
  ["M9", 366.536, 28.050],
  ["M9", 474.136, 16.050],
  ["M9", 474.136, 20.050],
  ["M9", 474.136, 24.050],
  ["M9", 474.136, 28.050],
  ["M9", 466.536, 16.050],
  ["M9", 466.536, 20.050],
  ["M9", 466.536, 24.050],
  ["M9", 466.536, 28.050],
  ["M9", 574.136, 16.050],
  ["M9", 574.136, 20.050],
  ["M9", 574.136, 24.050],
  ["M9", 574.136, 28.050],
  ["M9", 566.536, 16.050],
  ["M9", 566.536, 20.050],
  ["M9", 566.536, 24.050],
  ["M9", 566.536, 28.050],
  ["M9", 24.136, 66.050],
  ["M9", 24.136, 70.050],
  ["M9", 24.136, 74.050],
  ["M9", 24.136, 78.050],
  ["M9", 16.536, 66.050],
  ["M9", 16.536, 70.050],
  ["M9", 16.536, 74.050],
  ["M9", 16.536, 78.050],
  ["M9", 124.136, 66.050],
  ["M9", 124.136, 70.050],
  ["M9", 124.136, 74.050],
  ["M9", 124.136, 78.050],
  ["M9", 116.536, 66.050],
  ["M9", 116.536, 70.050],
  ["M9", 116.536, 74.050],
  ["M9", 116.536, 78.050],
  ["M9", 224.136, 66.050],
  ["M9", 224.136, 70.050],
  ["M9", 224.136, 74.050],
  ["M9", 224.136, 78.050],
  ["M9", 216.536, 66.050],
  ["M9", 216.536, 70.050],
  ["M9", 216.536, 74.050],
  ["M9", 216.536, 78.050],
  ["M9", 324.136, 66.050],
  ["M9", 324.136, 70.050],
  ["M9", 324.136, 74.050],
  ["M9", 324.136, 78.050],
  ["M9", 316.536, 66.050],
  ["M9", 316.536, 70.050],
  ["M9", 316.536, 74.050],
  ["M9", 316.536, 78.050],
  ["M9", 424.136, 66.050],
  ["M9", 424.136, 70.050],
  ["M9", 424.136, 74.050],
  ["M9", 424.136, 78.050],
  ["M9", 416.536, 66.050],
  ["M9", 416.536, 70.050],
  ["M9", 416.536, 74.050],
  ["M9", 416.536, 78.050],
  ["M9", 524.136, 66.050],
  ["M9", 524.136, 70.050],
  ["M9", 524.136, 74.050],
  ["M9", 524.136, 78.050],
  ["M9", 516.536, 66.050],
  ["M9", 516.536, 70.050],
  ["M9", 516.536, 74.050],
  ["M9", 516.536, 78.050],
  ["M9", 74.136, 116.050],
  ["M9", 74.136, 120.050],
  ["M9", 74.136, 124.050],
  ["M9", 74.136, 128.050],
  ["M9", 66.536, 116.050],
  ["M9", 66.536, 120.050],
  ["M9", 66.536, 124.050],
  ["M9", 66.536, 128.050],
  ["M9", 174.136, 116.050],
  ["M9", 174.136, 120.050],
  ["M9", 174.136, 124.050],
  ["M9", 174.136, 128.050],
  ["M9", 166.536, 116.050],
  ["M9", 166.536, 120.050],
  ["M9", 166.536, 124.050],
  ["M9", 166.536, 128.050],
  ["M9", 274.136, 116.050],
  ["M9", 274.136, 120.050],
  ["M9", 274.136, 124.050],
  ["M9", 274.136, 128.050],
  ["M9", 266.536, 116.050],
  ["M9", 266.536, 120.050],
  ["M9", 266.536, 124.050],
  ["M9", 266.536, 128.050],
  ["M9", 374.136, 116.050],
  ["M9", 374.136, 120.050],
  ["M9", 374.136, 124.050],
  ["M9", 374.136, 128.050],
  ["M9", 366.536, 116.050],
  ["M9", 366.536, 120.050],
  ["M9", 366.536, 124.050],
  ["M9", 366.536, 128.050],
  ["M9", 474.136, 116.050],
  ["M9", 474.136, 120.050],
  ["M9", 474.136, 124.050],
  ["M9", 474.136, 128.050],
  ["M9", 466.536, 116.050],
  ["M9", 466.536, 120.050],
  ["M9", 466.536, 124.050],
  ["M9", 466.536, 128.050],
  ["M9", 574.136, 116.050],
  ["M9", 574.136, 120.050],
  ["M9", 574.136, 124.050],
  ["M9", 574.136, 128.050],
  ["M9", 566.536, 116.050],
  ["M9", 566.536, 120.050],
  ["M9", 566.536, 124.050],
  ["M9", 566.536, 128.050],
  ["M9", 24.136, 166.050],
  ["M9", 24.136, 170.050],
  ["M9", 24.136, 174.050],
  ["M9", 24.136, 178.050],
  ["M9", 16.536, 166.050],
  ["M9", 16.536, 170.050],
  ["M9", 16.536, 174.050],
  ["M9", 16.536, 178.050],
  ["M9", 124.136, 166.050],
  ["M9", 124.136, 170.050],
  ["M9", 124.136, 174.050],
  ["M9", 124.136, 178.050],
  ["M9", 116.536, 166.050],
  ["M9", 116.536, 170.050],
  ["M9", 116.536, 174.050],
  ["M9", 116.536, 178.050],
  ["M9", 224.136, 166.050],
  ["M9", 224.136, 170.050],
  ["M9", 224.136, 174.050],
  ["M9", 224.136, 178.050],
  ["M9", 216.536, 166.050],
  ["M9", 216.536, 170.050],
  ["M9", 216.536, 174.050],
  ["M9", 216.536, 178.050],
  ["M9", 324.136, 166.050],
  ["M9", 324.136, 170.050],
  ["M9", 324.136, 174.050],
  ["M9", 324.136, 178.050],
  ["M9", 316.536, 166.050],
  ["M9", 316.536, 170.050],
  ["M9", 316.536, 174.050],
  ["M9", 316.536, 178.050],
  ["M9", 424.136, 166.050],
  ["M9", 424.136, 170.050],
  ["M9", 424.136, 174.050],
  ["M9", 424.136, 178.050],
  ["M9", 416.536, 166.050],
  ["M9", 416.536, 170.050],
  ["M9", 416.536, 174.050],
  ["M9", 416.536, 178.050],
  ["M9", 524.136, 166.050],
  ["M9", 524.136, 170.050],
  ["M9", 524.136, 174.050],
  ["M9", 524.136, 178.050],
  ["M9", 516.536, 166.050],
  ["M9", 516.536, 170.050],
  ["M9", 516.536, 174.050],
  ["M9", 516.536, 178.050],
  ["M9", 74.136, 216.050],
  ["M9", 74.136, 220.050],
  ["M9", 74.136, 224.050],
  ["M9", 74.136, 228.050],
  ["M9", 66.536, 216.050],
  ["M9", 66.536, 220.050],
  ["M9", 66.536, 224.050],
  ["M9", 66.536, 228.050],
  ["M9", 174.136, 216.050],
  ["M9", 174.136, 220.050],
  ["M9", 174.136, 224.050],
  ["M9", 174.136, 228.050],
  ["M9", 166.536, 216.050],
  ["M9", 166.536, 220.050],
  ["M9", 166.536, 224.050],
  ["M9", 166.536, 228.050],
  ["M9", 274.136, 216.050],
  ["M9", 274.136, 220.050],
  ["M9", 274.136, 224.050],
  ["M9", 274.136, 228.050],
  ["M9", 266.536, 216.050],
  ["M9", 266.536, 220.050],
  ["M9", 266.536, 224.050],
  ["M9", 266.536, 228.050],
  ["M9", 374.136, 216.050],
  ["M9", 374.136, 220.050],
  ["M9", 374.136, 224.050],
  ["M9", 374.136, 228.050],
  ["M9", 366.536, 216.050],
  ["M9", 366.536, 220.050],
  ["M9", 366.536, 224.050],
  ["M9", 366.536, 228.050],
  ["M9", 474.136, 216.050],
  ["M9", 474.136, 220.050],
  ["M9", 474.136, 224.050],
  ["M9", 474.136, 228.050],
  ["M9", 466.536, 216.050],
  ["M9", 466.536, 220.050],
  ["M9", 466.536, 224.050],
  ["M9", 466.536, 228.050],
  ["M9", 574.136, 216.050],
  ["M9", 574.136, 220.050],
  ["M9", 574.136, 224.050],
  ["M9", 574.136, 228.050],
  ["M9", 566.536, 216.050],
  ["M9", 566.536, 220.050],
  ["M9", 566.536, 224.050],
  ["M9", 566.536, 228.050],
  ["M9", 24.136, 266.050],
  ["M9", 24.136, 270.050],
  ["M9", 24.136, 274.050],
  ["M9", 24.136, 278.050],
  ["M9", 16.536, 266.050],
  ["M9", 16.536, 270.050],
  ["M9", 16.536, 274.050],
  ["M9", 16.536, 278.050],
  ["M9", 124.136, 266.050],
  ["M9", 124.136, 270.050],
  ["M9", 124.136, 274.050],
  ["M9", 124.136, 278.050],
  ["M9", 116.536, 266.050],
  ["M9", 116.536, 270.050],
  ["M9", 116.536, 274.050],
  ["M9", 116.536, 278.050],
  ["M9", 224.136, 266.050],
  ["M9", 224.136, 270.050],
  ["M9", 224.136, 274.050],
  ["M9", 224.136, 278.050],
  ["M9", 216.536, 266.050],
  ["M9", 216.536, 270.050],
  ["M9", 216.536, 274.050],
  ["M9", 216.536, 278.050],
  ["M9", 324.136, 266.050],
  ["M9", 324.136, 270.050],
  ["M9", 324.136, 274.050],
  ["M9", 324.136, 278.050],
  ["M9", 316.536, 266.050],
  ["M9", 316.536, 270.050],
  ["M9", 316.536, 274.050],
  ["M9", 316.536, 278.050],
  ["M9", 424.136, 266.050],
  ["M9", 424.136, 270.050],
  ["M9", 424.136, 274.050],
  ["M9", 424.136, 278.050],
  ["M9", 416.536, 266.050],
  ["M9", 416.536, 270.050],
  ["M9", 416.536, 274.050],
  ["M9", 416.536, 278.050],
  ["M9", 524.136, 266.050],
  ["M9", 524.136, 270.050],
  ["M9", 524.136, 274.050],
  ["M9", 524.136, 278.050],
  ["M9", 516.536, 266.050],
  ["M9", 516.536, 270.050],
  ["M9", 516.536, 274.050],
  ["M9", 516.536, 278.050],
  ["M9", 74.136, 316.050],
  ["M9", 74.136, 320.050],
  ["M9", 74.136, 324.050],
  ["M9", 74.136, 328.050],
  ["M9", 66.536, 316.050],
  ["M9", 66.536, 320.050],
  ["M9", 66.536, 324.050],
  ["M9", 66.536, 328.050],
  ["M9", 174.136, 316.050],
  ["M9", 174.136, 320.050],
  ["M9", 174.136, 324.050],
  ["M9", 174.136, 328.050],
  ["M9", 166.536, 316.050],
  ["M9", 166.536, 320.050],
  ["M9", 166.536, 324.050],
  ["M9", 166.536, 328.050],
  ["M9", 274.136, 316.050],
  ["M9", 274.136, 320.050],
  ["M9", 274.136, 324.050],
  ["M9", 274.136, 328.050],
  ["M9", 266.536, 316.050],
  ["M9", 266.536, 320.050],
  ["M9", 266.536, 324.050],
  ["M9", 266.536, 328.050],
  ["M9", 374.136, 316.050],
  ["M9", 374.136, 320.050],
  ["M9", 374.136, 324.050],
  ["M9", 374.136, 328.050],
  ["M9", 366.536, 316.050],
  ["M9", 366.536, 320.050],
  ["M9", 366.536, 324.050],
  ["M9", 366.536, 328.050],
  ["M9", 474.136, 316.050],
  ["M9", 474.136, 320.050],
  ["M9", 474.136, 324.050],
  ["M9", 474.136, 328.050],
  ["M9", 466.536, 316.050],
  ["M9", 466.536, 320.050],
  ["M9", 466.536, 324.050],
  ["M9", 466.536, 328.050],
  ["M9", 574.136, 316.050],
  ["M9", 574.136, 320.050],
  ["M9", 574.136, 324.050],
  ["M9", 574.136, 328.050],
  ["M9", 566.536, 316.050],
  ["M9", 566.536, 320.050],
  ["M9", 566.536, 324.050],
  ["M9", 566.536, 328.050],
  ["M9", 24.136, 366.050],
  ["M9", 24.136, 370.050],
  ["M9", 24.136, 374.050],
  ["M9", 24.136, 378.050],
  ["M9", 16.536, 366.050],
  ["M9", 16.536, 370.050],
  ["M9", 16.536, 374.050],
  ["M9", 16.536, 378.050],
  ["M9", 124.136, 366.050],
  ["M9", 124.136, 370.050],
  ["M9", 124.136, 374.050],
  ["M9", 124.136, 378.050],
  ["M9", 116.536, 366.050],
  ["M9", 116.536, 370.050],
  ["M9", 116.536, 374.050],
  ["M9", 116.536, 378.050],
  ["M9", 224.136, 366.050],
  ["M9", 224.136, 370.050],
  ["M9", 224.136, 374.050],
  ["M9", 224.136, 378.050],
  ["M9", 216.536, 366.050],
  ["M9", 216.536, 370.050],
  ["M9", 216.536, 374.050],
  ["M9", 216.536, 378.050],
  ["M9", 324.136, 366.050],
  ["M9", 324.136, 370.050],
  ["M9", 324.136, 374.050],
  ["M9", 324.136, 378.050],
  ["M9", 316.536, 366.050],
  ["M9", 316.536, 370.050],
  ["M9", 316.536, 374.050],
  ["M9", 316.536, 378.050],
  ["M9", 424.136, 366.050],
  ["M9", 424.136, 370.050],
  ["M9", 424.136, 374.050],
  ["M9", 424.136, 378.050],
  ["M9", 416.536, 366.050],
  ["M9", 416.536, 370.050],
  ["M9", 416.536, 374.050],
  ["M9", 416.536, 378.050],
  ["M9", 524.136, 366.050],
  ["M9", 524.136, 370.050],
  ["M9", 524.136, 374.050],
  ["M9", 524.136, 378.050],
  ["M9", 516.536, 366.050],
  ["M9", 516.536, 370.050],
  ["M9", 516.536, 374.050],
  ["M9", 516.536, 378.050],
  ["M9", 74.136, 416.050],
  ["M9", 74.136, 420.050],
  ["M9", 74.136, 424.050],
  ["M9", 74.136, 428.050],
  ["M9", 66.536, 416.050],
  ["M9", 66.536, 420.050],
  ["M9", 66.536, 424.050],
  ["M9", 66.536, 428.050],
  ["M9", 174.136, 416.050],
  ["M9", 174.136, 420.050],
  ["M9", 174.136, 424.050],
  ["M9", 174.136, 428.050],
  ["M9", 166.536, 416.050],
  ["M9", 166.536, 420.050],
  ["M9", 166.536, 424.050],
  ["M9", 166.536, 428.050],
  ["M9", 274.136, 416.050],
  ["M9", 274.136, 420.050],
  ["M9", 274.136, 424.050],
  ["M9", 274.136, 428.050],
  ["M9", 266.536, 416.050],
  ["M9", 266.536, 420.050],
  ["M9", 266.536, 424.050],
  ["M9", 266.536, 428.050],
  ["M9", 374.136, 416.050],
  ["M9", 374.136, 420.050],
  ["M9", 374.136, 424.050],
  ["M9", 374.136, 428.050],
  ["M9", 366.536, 416.050],
  ["M9", 366.536, 420.050],
  ["M9", 366.536, 424.050],
  ["M9", 366.536, 428.050],
  ["M9", 474.136, 416.050],
  ["M9", 474.136, 420.050],
  ["M9", 474.136, 424.050],
  ["M9", 474.136, 428.050],
  ["M9", 466.536, 416.050],
  ["M9", 466.536, 420.050],
  ["M9", 466.536, 424.050],
  ["M9", 466.536, 428.050],
  ["M9", 574.136, 416.050],
  ["M9", 574.136, 420.050],
  ["M9", 574.136, 424.050],
  ["M9", 574.136, 428.050],
  ["M9", 566.536, 416.050],
  ["M9", 566.536, 420.050],
  ["M9", 566.536, 424.050],
  ["M9", 566.536, 428.050],
  ["M9", 24.136, 466.050],
  ["M9", 24.136, 470.050],
  ["M9", 24.136, 474.050],
  ["M9", 24.136, 478.050],
  ["M9", 16.536, 466.050],
  ["M9", 16.536, 470.050],
  ["M9", 16.536, 474.050],
  ["M9", 16.536, 478.050],
  ["M9", 124.136, 466.050],
  ["M9", 124.136, 470.050],
  ["M9", 124.136, 474.050],
  ["M9", 124.136, 478.050],
  ["M9", 116.536, 466.050],
  ["M9", 116.536, 470.050],
  ["M9", 116.536, 474.050],
  ["M9", 116.536, 478.050],
  ["M9", 224.136, 466.050],
  ["M9", 224.136, 470.050],
  ["M9", 224.136, 474.050],
  ["M9", 224.136, 478.050],
  ["M9", 216.536, 466.050],
  ["M9", 216.536, 470.050],
  ["M9", 216.536, 474.050],
  ["M9", 216.536, 478.050],
  ["M9", 324.136, 466.050],
  ["M9", 324.136, 470.050],
  ["M9", 324.136, 474.050],
  ["M9", 324.136, 478.050],
  ["M9", 316.536, 466.050],
  ["M9", 316.536, 470.050],
  ["M9", 316.536, 474.050],
  ["M9", 316.536, 478.050],
  ["M9", 424.136, 466.050],
  ["M9", 424.136, 470.050],
  ["M9", 424.136, 474.050],
  ["M9", 424.136, 478.050],
  ["M9", 416.536, 466.050],
  ["M9", 416.536, 470.050],
  ["M9", 416.536, 474.050],
  ["M9", 416.536, 478.050],
  ["M9", 524.136, 466.050],
  ["M9", 524.136, 470.050],
  ["M9", 524.136, 474.050],
  ["M9", 524.136, 478.050],
  ["M9", 516.536, 466.050],
  ["M9", 516.536, 470.050],
  ["M9", 516.536, 474.050],
  ["M9", 516.536, 478.050],
]
