# Bump feed points of pac_top, written by flow/scripts/top_bump_sources.tcl from the power grid.
[power]
sources.VDD = [
  ["M9", 20.336, 20.370],
  ["M9", 20.336, 24.370],
  ["M9", 20.336, 28.370],
  ["M9", 20.336, 32.370],
  ["M9", 12.736, 20.370],
  ["M9", 12.736, 24.370],
  ["M9", 12.736, 28.370],
  ["M9", 12.736, 32.370],
  ["M9", 120.336, 20.370],
  ["M9", 120.336, 24.370],
  ["M9", 120.336, 28.370],
  ["M9", 120.336, 32.370],
  ["M9", 112.736, 20.370],
  ["M9", 112.736, 24.370],
  ["M9", 112.736, 28.370],
  ["M9", 112.736, 32.370],
  ["M9", 220.336, 20.370],
  ["M9", 220.336, 24.370],
  ["M9", 220.336, 28.370],
  ["M9", 220.336, 32.370],
  ["M9", 212.736, 20.370],
  ["M9", 212.736, 24.370],
  ["M9", 212.736, 28.370],
  ["M9", 212.736, 32.370],
  ["M9", 320.336, 20.370],
  ["M9", 320.336, 24.370],
  ["M9", 320.336, 28.370],
  ["M9", 320.336, 32.370],
  ["M9", 312.736, 20.370],
  ["M9", 312.736, 24.370],
  ["M9", 312.736, 28.370],
  ["M9", 312.736, 32.370],
  ["M9", 420.336, 20.370],
  ["M9", 420.336, 24.370],
  ["M9", 420.336, 28.370],
  ["M9", 420.336, 32.370],
  ["M9", 412.736, 20.370],
  ["M9", 412.736, 24.370],
  ["M9", 412.736, 28.370],
  ["M9", 412.736, 32.370],
  ["M9", 520.336, 20.370],
  ["M9", 520.336, 24.370],
  ["M9", 520.336, 28.370],
  ["M9", 520.336, 32.370],
  ["M9", 512.736, 20.370],
  ["M9", 512.736, 24.370],
  ["M9", 512.736, 28.370],
  ["M9", 512.736, 32.370],
  ["M9", 70.336, 70.370],
  ["M9", 70.336, 74.370],
  ["M9", 70.336, 78.370],
  ["M9", 70.336, 82.370],
  ["M9", 62.736, 70.370],
  ["M9", 62.736, 74.370],
  ["M9", 62.736, 78.370],
  ["M9", 62.736, 82.370],
  ["M9", 170.336, 70.370],
  ["M9", 170.336, 74.370],
  ["M9", 170.336, 78.370],
  ["M9", 170.336, 82.370],
  ["M9", 162.736, 70.370],
  ["M9", 162.736, 74.370],
  ["M9", 162.736, 78.370],
  ["M9", 162.736, 82.370],
  ["M9", 270.336, 70.370],
  ["M9", 270.336, 74.370],
  ["M9", 270.336, 78.370],
  ["M9", 270.336, 82.370],
  ["M9", 262.736, 70.370],
  ["M9", 262.736, 74.370],
  ["M9", 262.736, 78.370],
  ["M9", 262.736, 82.370],
  ["M9", 370.336, 70.370],
  ["M9", 370.336, 74.370],
  ["M9", 370.336, 78.370],
  ["M9", 370.336, 82.370],
  ["M9", 362.736, 70.370],
  ["M9", 362.736, 74.370],
  ["M9", 362.736, 78.370],
  ["M9", 362.736, 82.370],
  ["M9", 470.336, 70.370],
  ["M9", 470.336, 74.370],
  ["M9", 470.336, 78.370],
  ["M9", 470.336, 82.370],
  ["M9", 462.736, 70.370],
  ["M9", 462.736, 74.370],
  ["M9", 462.736, 78.370],
  ["M9", 462.736, 82.370],
  ["M9", 570.336, 70.370],
  ["M9", 570.336, 74.370],
  ["M9", 570.336, 78.370],
  ["M9", 570.336, 82.370],
  ["M9", 562.736, 70.370],
  ["M9", 562.736, 74.370],
  ["M9", 562.736, 78.370],
  ["M9", 562.736, 82.370],
  ["M9", 20.336, 120.370],
  ["M9", 20.336, 124.370],
  ["M9", 20.336, 128.370],
  ["M9", 20.336, 132.370],
  ["M9", 12.736, 120.370],
  ["M9", 12.736, 124.370],
  ["M9", 12.736, 128.370],
  ["M9", 12.736, 132.370],
  ["M9", 120.336, 120.370],
  ["M9", 120.336, 124.370],
  ["M9", 120.336, 128.370],
  ["M9", 120.336, 132.370],
  ["M9", 112.736, 120.370],
  ["M9", 112.736, 124.370],
  ["M9", 112.736, 128.370],
  ["M9", 112.736, 132.370],
  ["M9", 220.336, 120.370],
  ["M9", 220.336, 124.370],
  ["M9", 220.336, 128.370],
  ["M9", 220.336, 132.370],
  ["M9", 212.736, 120.370],
  ["M9", 212.736, 124.370],
  ["M9", 212.736, 128.370],
  ["M9", 212.736, 132.370],
  ["M9", 320.336, 120.370],
  ["M9", 320.336, 124.370],
  ["M9", 320.336, 128.370],
  ["M9", 320.336, 132.370],
  ["M9", 312.736, 120.370],
  ["M9", 312.736, 124.370],
  ["M9", 312.736, 128.370],
  ["M9", 312.736, 132.370],
  ["M9", 420.336, 120.370],
  ["M9", 420.336, 124.370],
  ["M9", 420.336, 128.370],
  ["M9", 420.336, 132.370],
  ["M9", 412.736, 120.370],
  ["M9", 412.736, 124.370],
  ["M9", 412.736, 128.370],
  ["M9", 412.736, 132.370],
  ["M9", 520.336, 120.370],
  ["M9", 520.336, 124.370],
  ["M9", 520.336, 128.370],
  ["M9", 520.336, 132.370],
  ["M9", 512.736, 120.370],
  ["M9", 512.736, 124.370],
  ["M9", 512.736, 128.370],
  ["M9", 512.736, 132.370],
  ["M9", 70.336, 170.370],
  ["M9", 70.336, 174.370],
  ["M9", 70.336, 178.370],
  ["M9", 70.336, 182.370],
  ["M9", 62.736, 170.370],
  ["M9", 62.736, 174.370],
  ["M9", 62.736, 178.370],
  ["M9", 62.736, 182.370],
  ["M9", 170.336, 170.370],
  ["M9", 170.336, 174.370],
  ["M9", 170.336, 178.370],
  ["M9", 170.336, 182.370],
  ["M9", 162.736, 170.370],
  ["M9", 162.736, 174.370],
  ["M9", 162.736, 178.370],
  ["M9", 162.736, 182.370],
  ["M9", 270.336, 170.370],
  ["M9", 270.336, 174.370],
  ["M9", 270.336, 178.370],
  ["M9", 270.336, 182.370],
  ["M9", 262.736, 170.370],
  ["M9", 262.736, 174.370],
  ["M9", 262.736, 178.370],
  ["M9", 262.736, 182.370],
  ["M9", 370.336, 170.370],
  ["M9", 370.336, 174.370],
  ["M9", 370.336, 178.370],
  ["M9", 370.336, 182.370],
  ["M9", 362.736, 170.370],
  ["M9", 362.736, 174.370],
  ["M9", 362.736, 178.370],
  ["M9", 362.736, 182.370],
  ["M9", 470.336, 170.370],
  ["M9", 470.336, 174.370],
  ["M9", 470.336, 178.370],
  ["M9", 470.336, 182.370],
  ["M9", 462.736, 170.370],
  ["M9", 462.736, 174.370],
  ["M9", 462.736, 178.370],
  ["M9", 462.736, 182.370],
  ["M9", 570.336, 170.370],
  ["M9", 570.336, 174.370],
  ["M9", 570.336, 178.370],
  ["M9", 570.336, 182.370],
  ["M9", 562.736, 170.370],
  ["M9", 562.736, 174.370],
  ["M9", 562.736, 178.370],
  ["M9", 562.736, 182.370],
  ["M9", 20.336, 220.370],
  ["M9", 20.336, 224.370],
  ["M9", 20.336, 228.370],
  ["M9", 20.336, 232.370],
  ["M9", 12.736, 220.370],
  ["M9", 12.736, 224.370],
  ["M9", 12.736, 228.370],
  ["M9", 12.736, 232.370],
  ["M9", 120.336, 220.370],
  ["M9", 120.336, 224.370],
  ["M9", 120.336, 228.370],
  ["M9", 120.336, 232.370],
  ["M9", 112.736, 220.370],
  ["M9", 112.736, 224.370],
  ["M9", 112.736, 228.370],
  ["M9", 112.736, 232.370],
  ["M9", 220.336, 220.370],
  ["M9", 220.336, 224.370],
  ["M9", 220.336, 228.370],
  ["M9", 220.336, 232.370],
  ["M9", 212.736, 220.370],
  ["M9", 212.736, 224.370],
  ["M9", 212.736, 228.370],
  ["M9", 212.736, 232.370],
  ["M9", 320.336, 220.370],
  ["M9", 320.336, 224.370],
  ["M9", 320.336, 228.370],
  ["M9", 320.336, 232.370],
  ["M9", 312.736, 220.370],
  ["M9", 312.736, 224.370],
  ["M9", 312.736, 228.370],
  ["M9", 312.736, 232.370],
  ["M9", 420.336, 220.370],
  ["M9", 420.336, 224.370],
  ["M9", 420.336, 228.370],
  ["M9", 420.336, 232.370],
  ["M9", 412.736, 220.370],
  ["M9", 412.736, 224.370],
  ["M9", 412.736, 228.370],
  ["M9", 412.736, 232.370],
  ["M9", 520.336, 220.370],
  ["M9", 520.336, 224.370],
  ["M9", 520.336, 228.370],
  ["M9", 520.336, 232.370],
  ["M9", 512.736, 220.370],
  ["M9", 512.736, 224.370],
  ["M9", 512.736, 228.370],
  ["M9", 512.736, 232.370],
  ["M9", 70.336, 270.370],
  ["M9", 70.336, 274.370],
  ["M9", 70.336, 278.370],
  ["M9", 70.336, 282.370],
  ["M9", 62.736, 270.370],
  ["M9", 62.736, 274.370],
  ["M9", 62.736, 278.370],
  ["M9", 62.736, 282.370],
  ["M9", 170.336, 270.370],
  ["M9", 170.336, 274.370],
  ["M9", 170.336, 278.370],
  ["M9", 170.336, 282.370],
  ["M9", 162.736, 270.370],
  ["M9", 162.736, 274.370],
  ["M9", 162.736, 278.370],
  ["M9", 162.736, 282.370],
  ["M9", 270.336, 270.370],
  ["M9", 270.336, 274.370],
  ["M9", 270.336, 278.370],
  ["M9", 270.336, 282.370],
  ["M9", 262.736, 270.370],
  ["M9", 262.736, 274.370],
  ["M9", 262.736, 278.370],
  ["M9", 262.736, 282.370],
  ["M9", 370.336, 270.370],
  ["M9", 370.336, 274.370],
  ["M9", 370.336, 278.370],
  ["M9", 370.336, 282.370],
  ["M9", 362.736, 270.370],
  ["M9", 362.736, 274.370],
  ["M9", 362.736, 278.370],
  ["M9", 362.736, 282.370],
  ["M9", 470.336, 270.370],
  ["M9", 470.336, 274.370],
  ["M9", 470.336, 278.370],
  ["M9", 470.336, 282.370],
  ["M9", 462.736, 270.370],
  ["M9", 462.736, 274.370],
  ["M9", 462.736, 278.370],
  ["M9", 462.736, 282.370],
  ["M9", 570.336, 270.370],
  ["M9", 570.336, 274.370],
  ["M9", 570.336, 278.370],
  ["M9", 570.336, 282.370],
  ["M9", 562.736, 270.370],
  ["M9", 562.736, 274.370],
  ["M9", 562.736, 278.370],
  ["M9", 562.736, 282.370],
  ["M9", 20.336, 320.370],
  ["M9", 20.336, 324.370],
  ["M9", 20.336, 328.370],
  ["M9", 20.336, 332.370],
  ["M9", 12.736, 320.370],
  ["M9", 12.736, 324.370],
  ["M9", 12.736, 328.370],
  ["M9", 12.736, 332.370],
  ["M9", 120.336, 320.370],
  ["M9", 120.336, 324.370],
  ["M9", 120.336, 328.370],
  ["M9", 120.336, 332.370],
  ["M9", 112.736, 320.370],
  ["M9", 112.736, 324.370],
  ["M9", 112.736, 328.370],
  ["M9", 112.736, 332.370],
  ["M9", 220.336, 320.370],
  ["M9", 220.336, 324.370],
  ["M9", 220.336, 328.370],
  ["M9", 220.336, 332.370],
  ["M9", 212.736, 320.370],
  ["M9", 212.736, 324.370],
  ["M9", 212.736, 328.370],
  ["M9", 212.736, 332.370],
  ["M9", 320.336, 320.370],
  ["M9", 320.336, 324.370],
  ["M9", 320.336, 328.370],
  ["M9", 320.336, 332.370],
  ["M9", 312.736, 320.370],
  ["M9", 312.736, 324.370],
  ["M9", 312.736, 328.370],
  ["M9", 312.736, 332.370],
  ["M9", 420.336, 320.370],
  ["M9", 420.336, 324.370],
  ["M9", 420.336, 328.370],
  ["M9", 420.336, 332.370],
  ["M9", 412.736, 320.370],
  ["M9", 412.736, 324.370],
  ["M9", 412.736, 328.370],
  ["M9", 412.736, 332.370],
  ["M9", 520.336, 320.370],
  ["M9", 520.336, 324.370],
  ["M9", 520.336, 328.370],
  ["M9", 520.336, 332.370],
  ["M9", 512.736, 320.370],
  ["M9", 512.736, 324.370],
  ["M9", 512.736, 328.370],
  ["M9", 512.736, 332.370],
  ["M9", 70.336, 370.370],
  ["M9", 70.336, 374.370],
  ["M9", 70.336, 378.370],
  ["M9", 70.336, 382.370],
  ["M9", 62.736, 370.370],
  ["M9", 62.736, 374.370],
  ["M9", 62.736, 378.370],
  ["M9", 62.736, 382.370],
  ["M9", 170.336, 370.370],
  ["M9", 170.336, 374.370],
  ["M9", 170.336, 378.370],
  ["M9", 170.336, 382.370],
  ["M9", 162.736, 370.370],
  ["M9", 162.736, 374.370],
  ["M9", 162.736, 378.370],
  ["M9", 162.736, 382.370],
  ["M9", 270.336, 370.370],
  ["M9", 270.336, 374.370],
  ["M9", 270.336, 378.370],
  ["M9", 270.336, 382.370],
  ["M9", 262.736, 370.370],
  ["M9", 262.736, 374.370],
  ["M9", 262.736, 378.370],
  ["M9", 262.736, 382.370],
  ["M9", 370.336, 370.370],
  ["M9", 370.336, 374.370],
  ["M9", 370.336, 378.370],
  ["M9", 370.336, 382.370],
  ["M9", 362.736, 370.370],
  ["M9", 362.736, 374.370],
  ["M9", 362.736, 378.370],
  ["M9", 362.736, 382.370],
  ["M9", 470.336, 370.370],
  ["M9", 470.336, 374.370],
  ["M9", 470.336, 378.370],
  ["M9", 470.336, 382.370],
  ["M9", 462.736, 370.370],
  ["M9", 462.736, 374.370],
  ["M9", 462.736, 378.370],
  ["M9", 462.736, 382.370],
  ["M9", 570.336, 370.370],
  ["M9", 570.336, 374.370],
  ["M9", 570.336, 378.370],
  ["M9", 570.336, 382.370],
  ["M9", 562.736, 370.370],
  ["M9", 562.736, 374.370],
  ["M9", 562.736, 378.370],
  ["M9", 562.736, 382.370],
  ["M9", 20.336, 420.370],
  ["M9", 20.336, 424.370],
  ["M9", 20.336, 428.370],
  ["M9", 20.336, 432.370],
  ["M9", 12.736, 420.370],
  ["M9", 12.736, 424.370],
  ["M9", 12.736, 428.370],
  ["M9", 12.736, 432.370],
  ["M9", 120.336, 420.370],
  ["M9", 120.336, 424.370],
  ["M9", 120.336, 428.370],
  ["M9", 120.336, 432.370],
  ["M9", 112.736, 420.370],
  ["M9", 112.736, 424.370],
  ["M9", 112.736, 428.370],
  ["M9", 112.736, 432.370],
  ["M9", 220.336, 420.370],
  ["M9", 220.336, 424.370],
  ["M9", 220.336, 428.370],
  ["M9", 220.336, 432.370],
  ["M9", 212.736, 420.370],
  ["M9", 212.736, 424.370],
  ["M9", 212.736, 428.370],
  ["M9", 212.736, 432.370],
  ["M9", 320.336, 420.370],
  ["M9", 320.336, 424.370],
  ["M9", 320.336, 428.370],
  ["M9", 320.336, 432.370],
  ["M9", 312.736, 420.370],
  ["M9", 312.736, 424.370],
  ["M9", 312.736, 428.370],
  ["M9", 312.736, 432.370],
  ["M9", 420.336, 420.370],
  ["M9", 420.336, 424.370],
  ["M9", 420.336, 428.370],
  ["M9", 420.336, 432.370],
  ["M9", 412.736, 420.370],
  ["M9", 412.736, 424.370],
  ["M9", 412.736, 428.370],
  ["M9", 412.736, 432.370],
  ["M9", 520.336, 420.370],
  ["M9", 520.336, 424.370],
  ["M9", 520.336, 428.370],
  ["M9", 520.336, 432.370],
  ["M9", 512.736, 420.370],
  ["M9", 512.736, 424.370],
  ["M9", 512.736, 428.370],
  ["M9", 512.736, 432.370],
  ["M9", 70.336, 470.370],
  ["M9", 70.336, 474.370],
  ["M9", 70.336, 478.370],
  ["M9", 62.736, 470.370],
  ["M9", 62.736, 474.370],
  ["M9", 62.736, 478.370],
  ["M9", 170.336, 470.370],
  ["M9", 170.336, 474.370],
  ["M9", 170.336, 478.370],
  ["M9", 162.736, 470.370],
  ["M9", 162.736, 474.370],
  ["M9", 162.736, 478.370],
  ["M9", 270.336, 470.370],
  ["M9", 270.336, 474.370],
  ["M9", 270.336, 478.370],
  ["M9", 262.736, 470.370],
  ["M9", 262.736, 474.370],
  ["M9", 262.736, 478.370],
  ["M9", 370.336, 470.370],
  ["M9", 370.336, 474.370],
  ["M9", 370.336, 478.370],
  ["M9", 362.736, 470.370],
  ["M9", 362.736, 474.370],
  ["M9", 362.736, 478.370],
  ["M9", 470.336, 470.370],
  ["M9", 470.336, 474.370],
  ["M9", 470.336, 478.370],
  ["M9", 462.736, 470.370],
  ["M9", 462.736, 474.370],
  ["M9", 462.736, 478.370],
  ["M9", 570.336, 470.370],
  ["M9", 570.336, 474.370],
  ["M9", 570.336, 478.370],
  ["M9", 562.736, 470.370],
  ["M9", 562.736, 474.370],
  ["M9", 562.736, 478.370],
]
sources.VSS = [
  ["M9", 74.136, 24.370],
  ["M9", 74.136, 28.370],
  ["M9", 74.136, 32.370],
  ["M9", 66.536, 24.370],
  ["M9", 66.536, 28.370],
  ["M9", 66.536, 32.370],
  ["M9", 174.136, 24.370],
  ["M9", 174.136, 28.370],
  ["M9", 174.136, 32.370],
  ["M9", 166.536, 24.370],
  ["M9", 166.536, 28.370],
  ["M9", 166.536, 32.370],
  ["M9", 274.136, 24.370],
  ["M9", 274.136, 28.370],
  ["M9", 274.136, 32.370],
  ["M9", 266.536, 24.370],
  ["M9", 266.536, 28.370],
  ["M9", 266.536, 32.370],
  ["M9", 374.136, 24.370],
  ["M9", 374.136, 28.370],
  ["M9", 374.136, 32.370],
  ["M9", 366.536, 24.370],
  ["M9", 366.536, 28.370],
  ["M9", 366.536, 32.370],
  ["M9", 474.136, 24.370],
  ["M9", 474.136, 28.370],
  ["M9", 474.136, 32.370],
  ["M9", 466.536, 24.370],
  ["M9", 466.536, 28.370],
  ["M9", 466.536, 32.370],
  ["M9", 574.136, 24.370],
  ["M9", 574.136, 28.370],
  ["M9", 574.136, 32.370],
  ["M9", 566.536, 24.370],
  ["M9", 566.536, 28.370],
  ["M9", 566.536, 32.370],
  ["M9", 24.136, 70.370],
  ["M9", 24.136, 74.370],
  ["M9", 24.136, 78.370],
  ["M9", 24.136, 82.370],
  ["M9", 16.536, 70.370],
  ["M9", 16.536, 74.370],
  ["M9", 16.536, 78.370],
  ["M9", 16.536, 82.370],
  ["M9", 124.136, 70.370],
  ["M9", 124.136, 74.370],
  ["M9", 124.136, 78.370],
  ["M9", 124.136, 82.370],
  ["M9", 116.536, 70.370],
  ["M9", 116.536, 74.370],
  ["M9", 116.536, 78.370],
  ["M9", 116.536, 82.370],
  ["M9", 224.136, 70.370],
  ["M9", 224.136, 74.370],
  ["M9", 224.136, 78.370],
  ["M9", 224.136, 82.370],
  ["M9", 216.536, 70.370],
  ["M9", 216.536, 74.370],
  ["M9", 216.536, 78.370],
  ["M9", 216.536, 82.370],
  ["M9", 324.136, 70.370],
  ["M9", 324.136, 74.370],
  ["M9", 324.136, 78.370],
  ["M9", 324.136, 82.370],
  ["M9", 316.536, 70.370],
  ["M9", 316.536, 74.370],
  ["M9", 316.536, 78.370],
  ["M9", 316.536, 82.370],
  ["M9", 424.136, 70.370],
  ["M9", 424.136, 74.370],
  ["M9", 424.136, 78.370],
  ["M9", 424.136, 82.370],
  ["M9", 416.536, 70.370],
  ["M9", 416.536, 74.370],
  ["M9", 416.536, 78.370],
  ["M9", 416.536, 82.370],
  ["M9", 524.136, 70.370],
  ["M9", 524.136, 74.370],
  ["M9", 524.136, 78.370],
  ["M9", 524.136, 82.370],
  ["M9", 516.536, 70.370],
  ["M9", 516.536, 74.370],
  ["M9", 516.536, 78.370],
  ["M9", 516.536, 82.370],
  ["M9", 74.136, 120.370],
  ["M9", 74.136, 124.370],
  ["M9", 74.136, 128.370],
  ["M9", 74.136, 132.370],
  ["M9", 66.536, 120.370],
  ["M9", 66.536, 124.370],
  ["M9", 66.536, 128.370],
  ["M9", 66.536, 132.370],
  ["M9", 174.136, 120.370],
  ["M9", 174.136, 124.370],
  ["M9", 174.136, 128.370],
  ["M9", 174.136, 132.370],
  ["M9", 166.536, 120.370],
  ["M9", 166.536, 124.370],
  ["M9", 166.536, 128.370],
  ["M9", 166.536, 132.370],
  ["M9", 274.136, 120.370],
  ["M9", 274.136, 124.370],
  ["M9", 274.136, 128.370],
  ["M9", 274.136, 132.370],
  ["M9", 266.536, 120.370],
  ["M9", 266.536, 124.370],
  ["M9", 266.536, 128.370],
  ["M9", 266.536, 132.370],
  ["M9", 374.136, 120.370],
  ["M9", 374.136, 124.370],
  ["M9", 374.136, 128.370],
  ["M9", 374.136, 132.370],
  ["M9", 366.536, 120.370],
  ["M9", 366.536, 124.370],
  ["M9", 366.536, 128.370],
  ["M9", 366.536, 132.370],
  ["M9", 474.136, 120.370],
  ["M9", 474.136, 124.370],
  ["M9", 474.136, 128.370],
  ["M9", 474.136, 132.370],
  ["M9", 466.536, 120.370],
  ["M9", 466.536, 124.370],
  ["M9", 466.536, 128.370],
  ["M9", 466.536, 132.370],
  ["M9", 574.136, 120.370],
  ["M9", 574.136, 124.370],
  ["M9", 574.136, 128.370],
  ["M9", 574.136, 132.370],
  ["M9", 566.536, 120.370],
  ["M9", 566.536, 124.370],
  ["M9", 566.536, 128.370],
  ["M9", 566.536, 132.370],
  ["M9", 24.136, 170.370],
  ["M9", 24.136, 174.370],
  ["M9", 24.136, 178.370],
  ["M9", 24.136, 182.370],
  ["M9", 16.536, 170.370],
  ["M9", 16.536, 174.370],
  ["M9", 16.536, 178.370],
  ["M9", 16.536, 182.370],
  ["M9", 124.136, 170.370],
  ["M9", 124.136, 174.370],
  ["M9", 124.136, 178.370],
  ["M9", 124.136, 182.370],
  ["M9", 116.536, 170.370],
  ["M9", 116.536, 174.370],
  ["M9", 116.536, 178.370],
  ["M9", 116.536, 182.370],
  ["M9", 224.136, 170.370],
  ["M9", 224.136, 174.370],
  ["M9", 224.136, 178.370],
  ["M9", 224.136, 182.370],
  ["M9", 216.536, 170.370],
  ["M9", 216.536, 174.370],
  ["M9", 216.536, 178.370],
  ["M9", 216.536, 182.370],
  ["M9", 324.136, 170.370],
  ["M9", 324.136, 174.370],
  ["M9", 324.136, 178.370],
  ["M9", 324.136, 182.370],
  ["M9", 316.536, 170.370],
  ["M9", 316.536, 174.370],
  ["M9", 316.536, 178.370],
  ["M9", 316.536, 182.370],
  ["M9", 424.136, 170.370],
  ["M9", 424.136, 174.370],
  ["M9", 424.136, 178.370],
  ["M9", 424.136, 182.370],
  ["M9", 416.536, 170.370],
  ["M9", 416.536, 174.370],
  ["M9", 416.536, 178.370],
  ["M9", 416.536, 182.370],
  ["M9", 524.136, 170.370],
  ["M9", 524.136, 174.370],
  ["M9", 524.136, 178.370],
  ["M9", 524.136, 182.370],
  ["M9", 516.536, 170.370],
  ["M9", 516.536, 174.370],
  ["M9", 516.536, 178.370],
  ["M9", 516.536, 182.370],
  ["M9", 74.136, 220.370],
  ["M9", 74.136, 224.370],
  ["M9", 74.136, 228.370],
  ["M9", 74.136, 232.370],
  ["M9", 66.536, 220.370],
  ["M9", 66.536, 224.370],
  ["M9", 66.536, 228.370],
  ["M9", 66.536, 232.370],
  ["M9", 174.136, 220.370],
  ["M9", 174.136, 224.370],
  ["M9", 174.136, 228.370],
  ["M9", 174.136, 232.370],
  ["M9", 166.536, 220.370],
  ["M9", 166.536, 224.370],
  ["M9", 166.536, 228.370],
  ["M9", 166.536, 232.370],
  ["M9", 274.136, 220.370],
  ["M9", 274.136, 224.370],
  ["M9", 274.136, 228.370],
  ["M9", 274.136, 232.370],
  ["M9", 266.536, 220.370],
  ["M9", 266.536, 224.370],
  ["M9", 266.536, 228.370],
  ["M9", 266.536, 232.370],
  ["M9", 374.136, 220.370],
  ["M9", 374.136, 224.370],
  ["M9", 374.136, 228.370],
  ["M9", 374.136, 232.370],
  ["M9", 366.536, 220.370],
  ["M9", 366.536, 224.370],
  ["M9", 366.536, 228.370],
  ["M9", 366.536, 232.370],
  ["M9", 474.136, 220.370],
  ["M9", 474.136, 224.370],
  ["M9", 474.136, 228.370],
  ["M9", 474.136, 232.370],
  ["M9", 466.536, 220.370],
  ["M9", 466.536, 224.370],
  ["M9", 466.536, 228.370],
  ["M9", 466.536, 232.370],
  ["M9", 574.136, 220.370],
  ["M9", 574.136, 224.370],
  ["M9", 574.136, 228.370],
  ["M9", 574.136, 232.370],
  ["M9", 566.536, 220.370],
  ["M9", 566.536, 224.370],
  ["M9", 566.536, 228.370],
  ["M9", 566.536, 232.370],
  ["M9", 24.136, 270.370],
  ["M9", 24.136, 274.370],
  ["M9", 24.136, 278.370],
  ["M9", 24.136, 282.370],
  ["M9", 16.536, 270.370],
  ["M9", 16.536, 274.370],
  ["M9", 16.536, 278.370],
  ["M9", 16.536, 282.370],
  ["M9", 124.136, 270.370],
  ["M9", 124.136, 274.370],
  ["M9", 124.136, 278.370],
  ["M9", 124.136, 282.370],
  ["M9", 116.536, 270.370],
  ["M9", 116.536, 274.370],
  ["M9", 116.536, 278.370],
  ["M9", 116.536, 282.370],
  ["M9", 224.136, 270.370],
  ["M9", 224.136, 274.370],
  ["M9", 224.136, 278.370],
  ["M9", 224.136, 282.370],
  ["M9", 216.536, 270.370],
  ["M9", 216.536, 274.370],
  ["M9", 216.536, 278.370],
  ["M9", 216.536, 282.370],
  ["M9", 324.136, 270.370],
  ["M9", 324.136, 274.370],
  ["M9", 324.136, 278.370],
  ["M9", 324.136, 282.370],
  ["M9", 316.536, 270.370],
  ["M9", 316.536, 274.370],
  ["M9", 316.536, 278.370],
  ["M9", 316.536, 282.370],
  ["M9", 424.136, 270.370],
  ["M9", 424.136, 274.370],
  ["M9", 424.136, 278.370],
  ["M9", 424.136, 282.370],
  ["M9", 416.536, 270.370],
  ["M9", 416.536, 274.370],
  ["M9", 416.536, 278.370],
  ["M9", 416.536, 282.370],
  ["M9", 524.136, 270.370],
  ["M9", 524.136, 274.370],
  ["M9", 524.136, 278.370],
  ["M9", 524.136, 282.370],
  ["M9", 516.536, 270.370],
  ["M9", 516.536, 274.370],
  ["M9", 516.536, 278.370],
  ["M9", 516.536, 282.370],
  ["M9", 74.136, 320.370],
  ["M9", 74.136, 324.370],
  ["M9", 74.136, 328.370],
  ["M9", 74.136, 332.370],
  ["M9", 66.536, 320.370],
  ["M9", 66.536, 324.370],
  ["M9", 66.536, 328.370],
  ["M9", 66.536, 332.370],
  ["M9", 174.136, 320.370],
  ["M9", 174.136, 324.370],
  ["M9", 174.136, 328.370],
  ["M9", 174.136, 332.370],
  ["M9", 166.536, 320.370],
  ["M9", 166.536, 324.370],
  ["M9", 166.536, 328.370],
  ["M9", 166.536, 332.370],
  ["M9", 274.136, 320.370],
  ["M9", 274.136, 324.370],
  ["M9", 274.136, 328.370],
  ["M9", 274.136, 332.370],
  ["M9", 266.536, 320.370],
  ["M9", 266.536, 324.370],
  ["M9", 266.536, 328.370],
  ["M9", 266.536, 332.370],
  ["M9", 374.136, 320.370],
  ["M9", 374.136, 324.370],
  ["M9", 374.136, 328.370],
  ["M9", 374.136, 332.370],
  ["M9", 366.536, 320.370],
  ["M9", 366.536, 324.370],
  ["M9", 366.536, 328.370],
  ["M9", 366.536, 332.370],
  ["M9", 474.136, 320.370],
  ["M9", 474.136, 324.370],
  ["M9", 474.136, 328.370],
  ["M9", 474.136, 332.370],
  ["M9", 466.536, 320.370],
  ["M9", 466.536, 324.370],
  ["M9", 466.536, 328.370],
  ["M9", 466.536, 332.370],
  ["M9", 574.136, 320.370],
  ["M9", 574.136, 324.370],
  ["M9", 574.136, 328.370],
  ["M9", 574.136, 332.370],
  ["M9", 566.536, 320.370],
  ["M9", 566.536, 324.370],
  ["M9", 566.536, 328.370],
  ["M9", 566.536, 332.370],
  ["M9", 24.136, 370.370],
  ["M9", 24.136, 374.370],
  ["M9", 24.136, 378.370],
  ["M9", 24.136, 382.370],
  ["M9", 16.536, 370.370],
  ["M9", 16.536, 374.370],
  ["M9", 16.536, 378.370],
  ["M9", 16.536, 382.370],
  ["M9", 124.136, 370.370],
  ["M9", 124.136, 374.370],
  ["M9", 124.136, 378.370],
  ["M9", 124.136, 382.370],
  ["M9", 116.536, 370.370],
  ["M9", 116.536, 374.370],
  ["M9", 116.536, 378.370],
  ["M9", 116.536, 382.370],
  ["M9", 224.136, 370.370],
  ["M9", 224.136, 374.370],
  ["M9", 224.136, 378.370],
  ["M9", 224.136, 382.370],
  ["M9", 216.536, 370.370],
  ["M9", 216.536, 374.370],
  ["M9", 216.536, 378.370],
  ["M9", 216.536, 382.370],
  ["M9", 324.136, 370.370],
  ["M9", 324.136, 374.370],
  ["M9", 324.136, 378.370],
  ["M9", 324.136, 382.370],
  ["M9", 316.536, 370.370],
  ["M9", 316.536, 374.370],
  ["M9", 316.536, 378.370],
  ["M9", 316.536, 382.370],
  ["M9", 424.136, 370.370],
  ["M9", 424.136, 374.370],
  ["M9", 424.136, 378.370],
  ["M9", 424.136, 382.370],
  ["M9", 416.536, 370.370],
  ["M9", 416.536, 374.370],
  ["M9", 416.536, 378.370],
  ["M9", 416.536, 382.370],
  ["M9", 524.136, 370.370],
  ["M9", 524.136, 374.370],
  ["M9", 524.136, 378.370],
  ["M9", 524.136, 382.370],
  ["M9", 516.536, 370.370],
  ["M9", 516.536, 374.370],
  ["M9", 516.536, 378.370],
  ["M9", 516.536, 382.370],
  ["M9", 74.136, 420.370],
  ["M9", 74.136, 424.370],
  ["M9", 74.136, 428.370],
  ["M9", 74.136, 432.370],
  ["M9", 66.536, 420.370],
  ["M9", 66.536, 424.370],
  ["M9", 66.536, 428.370],
  ["M9", 66.536, 432.370],
  ["M9", 174.136, 420.370],
  ["M9", 174.136, 424.370],
  ["M9", 174.136, 428.370],
  ["M9", 174.136, 432.370],
  ["M9", 166.536, 420.370],
  ["M9", 166.536, 424.370],
  ["M9", 166.536, 428.370],
  ["M9", 166.536, 432.370],
  ["M9", 274.136, 420.370],
  ["M9", 274.136, 424.370],
  ["M9", 274.136, 428.370],
  ["M9", 274.136, 432.370],
  ["M9", 266.536, 420.370],
  ["M9", 266.536, 424.370],
  ["M9", 266.536, 428.370],
  ["M9", 266.536, 432.370],
  ["M9", 374.136, 420.370],
  ["M9", 374.136, 424.370],
  ["M9", 374.136, 428.370],
  ["M9", 374.136, 432.370],
  ["M9", 366.536, 420.370],
  ["M9", 366.536, 424.370],
  ["M9", 366.536, 428.370],
  ["M9", 366.536, 432.370],
  ["M9", 474.136, 420.370],
  ["M9", 474.136, 424.370],
  ["M9", 474.136, 428.370],
  ["M9", 474.136, 432.370],
  ["M9", 466.536, 420.370],
  ["M9", 466.536, 424.370],
  ["M9", 466.536, 428.370],
  ["M9", 466.536, 432.370],
  ["M9", 574.136, 420.370],
  ["M9", 574.136, 424.370],
  ["M9", 574.136, 428.370],
  ["M9", 574.136, 432.370],
  ["M9", 566.536, 420.370],
  ["M9", 566.536, 424.370],
  ["M9", 566.536, 428.370],
  ["M9", 566.536, 432.370],
  ["M9", 24.136, 470.370],
  ["M9", 24.136, 474.370],
  ["M9", 24.136, 478.370],
  ["M9", 24.136, 482.370],
  ["M9", 16.536, 470.370],
  ["M9", 16.536, 474.370],
  ["M9", 16.536, 478.370],
  ["M9", 16.536, 482.370],
  ["M9", 124.136, 470.370],
  ["M9", 124.136, 474.370],
  ["M9", 124.136, 478.370],
  ["M9", 124.136, 482.370],
  ["M9", 116.536, 470.370],
  ["M9", 116.536, 474.370],
  ["M9", 116.536, 478.370],
  ["M9", 116.536, 482.370],
  ["M9", 224.136, 470.370],
  ["M9", 224.136, 474.370],
  ["M9", 224.136, 478.370],
  ["M9", 224.136, 482.370],
  ["M9", 216.536, 470.370],
  ["M9", 216.536, 474.370],
  ["M9", 216.536, 478.370],
  ["M9", 216.536, 482.370],
  ["M9", 324.136, 470.370],
  ["M9", 324.136, 474.370],
  ["M9", 324.136, 478.370],
  ["M9", 324.136, 482.370],
  ["M9", 316.536, 470.370],
  ["M9", 316.536, 474.370],
  ["M9", 316.536, 478.370],
  ["M9", 316.536, 482.370],
  ["M9", 424.136, 470.370],
  ["M9", 424.136, 474.370],
  ["M9", 424.136, 478.370],
  ["M9", 424.136, 482.370],
  ["M9", 416.536, 470.370],
  ["M9", 416.536, 474.370],
  ["M9", 416.536, 478.370],
  ["M9", 416.536, 482.370],
  ["M9", 524.136, 470.370],
  ["M9", 524.136, 474.370],
  ["M9", 524.136, 478.370],
  ["M9", 524.136, 482.370],
  ["M9", 516.536, 470.370],
  ["M9", 516.536, 474.370],
  ["M9", 516.536, 478.370],
  ["M9", 516.536, 482.370],
]
