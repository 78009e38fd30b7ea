# Written by flow/top/4_grid.tcl from the bump pattern; do not edit.
[power]
sources.VDD = [["M9", 12.000, 9.000], ["M9", 15.000, 9.000], ["M9", 18.000, 9.000], ["M9", 12.000, 13.000], ["M9", 15.000, 13.000], ["M9", 18.000, 13.000], ["M9", 12.000, 17.000], ["M9", 15.000, 17.000], ["M9", 18.000, 17.000], ["M9", 12.000, 21.000], ["M9", 15.000, 21.000], ["M9", 18.000, 21.000], ["M9", 12.000, 59.000], ["M9", 15.000, 59.000], ["M9", 18.000, 59.000], ["M9", 12.000, 63.000], ["M9", 15.000, 63.000], ["M9", 18.000, 63.000], ["M9", 12.000, 67.000], ["M9", 15.000, 67.000], ["M9", 18.000, 67.000], ["M9", 12.000, 71.000], ["M9", 15.000, 71.000], ["M9", 18.000, 71.000], ["M9", 12.000, 109.000], ["M9", 15.000, 109.000], ["M9", 18.000, 109.000], ["M9", 12.000, 113.000], ["M9", 15.000, 113.000], ["M9", 18.000, 113.000], ["M9", 12.000, 117.000], ["M9", 15.000, 117.000], ["M9", 18.000, 117.000], ["M9", 12.000, 121.000], ["M9", 15.000, 121.000], ["M9", 18.000, 121.000], ["M9", 12.000, 159.000], ["M9", 15.000, 159.000], ["M9", 18.000, 159.000], ["M9", 12.000, 163.000], ["M9", 15.000, 163.000], ["M9", 18.000, 163.000], ["M9", 12.000, 167.000], ["M9", 15.000, 167.000], ["M9", 18.000, 167.000], ["M9", 12.000, 171.000], ["M9", 15.000, 171.000], ["M9", 18.000, 171.000], ["M9", 12.000, 209.000], ["M9", 15.000, 209.000], ["M9", 18.000, 209.000], ["M9", 12.000, 213.000], ["M9", 15.000, 213.000], ["M9", 18.000, 213.000], ["M9", 12.000, 217.000], ["M9", 15.000, 217.000], ["M9", 18.000, 217.000], ["M9", 12.000, 221.000], ["M9", 15.000, 221.000], ["M9", 18.000, 221.000], ["M9", 12.000, 259.000], ["M9", 15.000, 259.000], ["M9", 18.000, 259.000], ["M9", 12.000, 263.000], ["M9", 15.000, 263.000], ["M9", 18.000, 263.000], ["M9", 12.000, 267.000], ["M9", 15.000, 267.000], ["M9", 18.000, 267.000], ["M9", 12.000, 271.000], ["M9", 15.000, 271.000], ["M9", 18.000, 271.000], ["M9", 12.000, 309.000], ["M9", 15.000, 309.000], ["M9", 18.000, 309.000], ["M9", 12.000, 313.000], ["M9", 15.000, 313.000], ["M9", 18.000, 313.000], ["M9", 12.000, 317.000], ["M9", 15.000, 317.000], ["M9", 18.000, 317.000], ["M9", 12.000, 321.000], ["M9", 15.000, 321.000], ["M9", 18.000, 321.000], ["M9", 12.000, 359.000], ["M9", 15.000, 359.000], ["M9", 18.000, 359.000], ["M9", 12.000, 363.000], ["M9", 15.000, 363.000], ["M9", 18.000, 363.000], ["M9", 12.000, 367.000], ["M9", 15.000, 367.000], ["M9", 18.000, 367.000], ["M9", 12.000, 371.000], ["M9", 15.000, 371.000], ["M9", 18.000, 371.000], ["M9", 12.000, 409.000], ["M9", 15.000, 409.000], ["M9", 18.000, 409.000], ["M9", 12.000, 413.000], ["M9", 15.000, 413.000], ["M9", 18.000, 413.000], ["M9", 12.000, 417.000], ["M9", 15.000, 417.000], ["M9", 18.000, 417.000], ["M9", 12.000, 421.000], ["M9", 15.000, 421.000], ["M9", 18.000, 421.000], ["M9", 12.000, 459.000], ["M9", 15.000, 459.000], ["M9", 18.000, 459.000], ["M9", 12.000, 463.000], ["M9", 15.000, 463.000], ["M9", 18.000, 463.000], ["M9", 12.000, 467.000], ["M9", 15.000, 467.000], ["M9", 18.000, 467.000], ["M9", 12.000, 471.000], ["M9", 15.000, 471.000], ["M9", 18.000, 471.000], ["M9", 12.000, 509.000], ["M9", 15.000, 509.000], ["M9", 18.000, 509.000], ["M9", 12.000, 513.000], ["M9", 15.000, 513.000], ["M9", 18.000, 513.000], ["M9", 12.000, 517.000], ["M9", 15.000, 517.000], ["M9", 18.000, 517.000], ["M9", 12.000, 521.000], ["M9", 15.000, 521.000], ["M9", 18.000, 521.000], ["M9", 12.000, 559.000], ["M9", 15.000, 559.000], ["M9", 18.000, 559.000], ["M9", 12.000, 563.000], ["M9", 15.000, 563.000], ["M9", 18.000, 563.000], ["M9", 12.000, 567.000], ["M9", 15.000, 567.000], ["M9", 18.000, 567.000], ["M9", 12.000, 571.000], ["M9", 15.000, 571.000], ["M9", 18.000, 571.000], ["M9", 62.000, 9.000], ["M9", 65.000, 9.000], ["M9", 68.000, 9.000], ["M9", 62.000, 13.000], ["M9", 65.000, 13.000], ["M9", 68.000, 13.000], ["M9", 62.000, 17.000], ["M9", 65.000, 17.000], ["M9", 68.000, 17.000], ["M9", 62.000, 21.000], ["M9", 65.000, 21.000], ["M9", 68.000, 21.000], ["M9", 62.000, 59.000], ["M9", 65.000, 59.000], ["M9", 68.000, 59.000], ["M9", 62.000, 63.000], ["M9", 65.000, 63.000], ["M9", 68.000, 63.000], ["M9", 62.000, 67.000], ["M9", 65.000, 67.000], ["M9", 68.000, 67.000], ["M9", 62.000, 71.000], ["M9", 65.000, 71.000], ["M9", 68.000, 71.000], ["M9", 62.000, 109.000], ["M9", 65.000, 109.000], ["M9", 68.000, 109.000], ["M9", 62.000, 113.000], ["M9", 65.000, 113.000], ["M9", 68.000, 113.000], ["M9", 62.000, 117.000], ["M9", 65.000, 117.000], ["M9", 68.000, 117.000], ["M9", 62.000, 121.000], ["M9", 65.000, 121.000], ["M9", 68.000, 121.000], ["M9", 62.000, 159.000], ["M9", 65.000, 159.000], ["M9", 68.000, 159.000], ["M9", 62.000, 163.000], ["M9", 65.000, 163.000], ["M9", 68.000, 163.000], ["M9", 62.000, 167.000], ["M9", 65.000, 167.000], ["M9", 68.000, 167.000], ["M9", 62.000, 171.000], ["M9", 65.000, 171.000], ["M9", 68.000, 171.000], ["M9", 62.000, 209.000], ["M9", 65.000, 209.000], ["M9", 68.000, 209.000], ["M9", 62.000, 213.000], ["M9", 65.000, 213.000], ["M9", 68.000, 213.000], ["M9", 62.000, 217.000], ["M9", 65.000, 217.000], ["M9", 68.000, 217.000], ["M9", 62.000, 221.000], ["M9", 65.000, 221.000], ["M9", 68.000, 221.000], ["M9", 62.000, 259.000], ["M9", 65.000, 259.000], ["M9", 68.000, 259.000], ["M9", 62.000, 263.000], ["M9", 65.000, 263.000], ["M9", 68.000, 263.000], ["M9", 62.000, 267.000], ["M9", 65.000, 267.000], ["M9", 68.000, 267.000], ["M9", 62.000, 271.000], ["M9", 65.000, 271.000], ["M9", 68.000, 271.000], ["M9", 62.000, 309.000], ["M9", 65.000, 309.000], ["M9", 68.000, 309.000], ["M9", 62.000, 313.000], ["M9", 65.000, 313.000], ["M9", 68.000, 313.000], ["M9", 62.000, 317.000], ["M9", 65.000, 317.000], ["M9", 68.000, 317.000], ["M9", 62.000, 321.000], ["M9", 65.000, 321.000], ["M9", 68.000, 321.000], ["M9", 62.000, 359.000], ["M9", 65.000, 359.000], ["M9", 68.000, 359.000], ["M9", 62.000, 363.000], ["M9", 65.000, 363.000], ["M9", 68.000, 363.000], ["M9", 62.000, 367.000], ["M9", 65.000, 367.000], ["M9", 68.000, 367.000], ["M9", 62.000, 371.000], ["M9", 65.000, 371.000], ["M9", 68.000, 371.000], ["M9", 62.000, 409.000], ["M9", 65.000, 409.000], ["M9", 68.000, 409.000], ["M9", 62.000, 413.000], ["M9", 65.000, 413.000], ["M9", 68.000, 413.000], ["M9", 62.000, 417.000], ["M9", 65.000, 417.000], ["M9", 68.000, 417.000], ["M9", 62.000, 421.000], ["M9", 65.000, 421.000], ["M9", 68.000, 421.000], ["M9", 62.000, 459.000], ["M9", 65.000, 459.000], ["M9", 68.000, 459.000], ["M9", 62.000, 463.000], ["M9", 65.000, 463.000], ["M9", 68.000, 463.000], ["M9", 62.000, 467.000], ["M9", 65.000, 467.000], ["M9", 68.000, 467.000], ["M9", 62.000, 471.000], ["M9", 65.000, 471.000], ["M9", 68.000, 471.000], ["M9", 62.000, 509.000], ["M9", 65.000, 509.000], ["M9", 68.000, 509.000], ["M9", 62.000, 513.000], ["M9", 65.000, 513.000], ["M9", 68.000, 513.000], ["M9", 62.000, 517.000], ["M9", 65.000, 517.000], ["M9", 68.000, 517.000], ["M9", 62.000, 521.000], ["M9", 65.000, 521.000], ["M9", 68.000, 521.000], ["M9", 62.000, 559.000], ["M9", 65.000, 559.000], ["M9", 68.000, 559.000], ["M9", 62.000, 563.000], ["M9", 65.000, 563.000], ["M9", 68.000, 563.000], ["M9", 62.000, 567.000], ["M9", 65.000, 567.000], ["M9", 68.000, 567.000], ["M9", 62.000, 571.000], ["M9", 65.000, 571.000], ["M9", 68.000, 571.000], ["M9", 112.000, 9.000], ["M9", 115.000, 9.000], ["M9", 118.000, 9.000], ["M9", 112.000, 13.000], ["M9", 115.000, 13.000], ["M9", 118.000, 13.000], ["M9", 112.000, 17.000], ["M9", 115.000, 17.000], ["M9", 118.000, 17.000], ["M9", 112.000, 21.000], ["M9", 115.000, 21.000], ["M9", 118.000, 21.000], ["M9", 112.000, 59.000], ["M9", 115.000, 59.000], ["M9", 118.000, 59.000], ["M9", 112.000, 63.000], ["M9", 115.000, 63.000], ["M9", 118.000, 63.000], ["M9", 112.000, 67.000], ["M9", 115.000, 67.000], ["M9", 118.000, 67.000], ["M9", 112.000, 71.000], ["M9", 115.000, 71.000], ["M9", 118.000, 71.000], ["M9", 112.000, 109.000], ["M9", 115.000, 109.000], ["M9", 118.000, 109.000], ["M9", 112.000, 113.000], ["M9", 115.000, 113.000], ["M9", 118.000, 113.000], ["M9", 112.000, 117.000], ["M9", 115.000, 117.000], ["M9", 118.000, 117.000], ["M9", 112.000, 121.000], ["M9", 115.000, 121.000], ["M9", 118.000, 121.000], ["M9", 112.000, 159.000], ["M9", 115.000, 159.000], ["M9", 118.000, 159.000], ["M9", 112.000, 163.000], ["M9", 115.000, 163.000], ["M9", 118.000, 163.000], ["M9", 112.000, 167.000], ["M9", 115.000, 167.000], ["M9", 118.000, 167.000], ["M9", 112.000, 171.000], ["M9", 115.000, 171.000], ["M9", 118.000, 171.000], ["M9", 112.000, 209.000], ["M9", 115.000, 209.000], ["M9", 118.000, 209.000], ["M9", 112.000, 213.000], ["M9", 115.000, 213.000], ["M9", 118.000, 213.000], ["M9", 112.000, 217.000], ["M9", 115.000, 217.000], ["M9", 118.000, 217.000], ["M9", 112.000, 221.000], ["M9", 115.000, 221.000], ["M9", 118.000, 221.000], ["M9", 112.000, 259.000], ["M9", 115.000, 259.000], ["M9", 118.000, 259.000], ["M9", 112.000, 263.000], ["M9", 115.000, 263.000], ["M9", 118.000, 263.000], ["M9", 112.000, 267.000], ["M9", 115.000, 267.000], ["M9", 118.000, 267.000], ["M9", 112.000, 271.000], ["M9", 115.000, 271.000], ["M9", 118.000, 271.000], ["M9", 112.000, 309.000], ["M9", 115.000, 309.000], ["M9", 118.000, 309.000], ["M9", 112.000, 313.000], ["M9", 115.000, 313.000], ["M9", 118.000, 313.000], ["M9", 112.000, 317.000], ["M9", 115.000, 317.000], ["M9", 118.000, 317.000], ["M9", 112.000, 321.000], ["M9", 115.000, 321.000], ["M9", 118.000, 321.000], ["M9", 112.000, 359.000], ["M9", 115.000, 359.000], ["M9", 118.000, 359.000], ["M9", 112.000, 363.000], ["M9", 115.000, 363.000], ["M9", 118.000, 363.000], ["M9", 112.000, 367.000], ["M9", 115.000, 367.000], ["M9", 118.000, 367.000], ["M9", 112.000, 371.000], ["M9", 115.000, 371.000], ["M9", 118.000, 371.000], ["M9", 112.000, 409.000], ["M9", 115.000, 409.000], ["M9", 118.000, 409.000], ["M9", 112.000, 413.000], ["M9", 115.000, 413.000], ["M9", 118.000, 413.000], ["M9", 112.000, 417.000], ["M9", 115.000, 417.000], ["M9", 118.000, 417.000], ["M9", 112.000, 421.000], ["M9", 115.000, 421.000], ["M9", 118.000, 421.000], ["M9", 112.000, 459.000], ["M9", 115.000, 459.000], ["M9", 118.000, 459.000], ["M9", 112.000, 463.000], ["M9", 115.000, 463.000], ["M9", 118.000, 463.000], ["M9", 112.000, 467.000], ["M9", 115.000, 467.000], ["M9", 118.000, 467.000], ["M9", 112.000, 471.000], ["M9", 115.000, 471.000], ["M9", 118.000, 471.000], ["M9", 112.000, 509.000], ["M9", 115.000, 509.000], ["M9", 118.000, 509.000], ["M9", 112.000, 513.000], ["M9", 115.000, 513.000], ["M9", 118.000, 513.000], ["M9", 112.000, 517.000], ["M9", 115.000, 517.000], ["M9", 118.000, 517.000], ["M9", 112.000, 521.000], ["M9", 115.000, 521.000], ["M9", 118.000, 521.000], ["M9", 112.000, 559.000], ["M9", 115.000, 559.000], ["M9", 118.000, 559.000], ["M9", 112.000, 563.000], ["M9", 115.000, 563.000], ["M9", 118.000, 563.000], ["M9", 112.000, 567.000], ["M9", 115.000, 567.000], ["M9", 118.000, 567.000], ["M9", 112.000, 571.000], ["M9", 115.000, 571.000], ["M9", 118.000, 571.000], ["M9", 162.000, 9.000], ["M9", 165.000, 9.000], ["M9", 168.000, 9.000], ["M9", 162.000, 13.000], ["M9", 165.000, 13.000], ["M9", 168.000, 13.000], ["M9", 162.000, 17.000], ["M9", 165.000, 17.000], ["M9", 168.000, 17.000], ["M9", 162.000, 21.000], ["M9", 165.000, 21.000], ["M9", 168.000, 21.000], ["M9", 162.000, 59.000], ["M9", 165.000, 59.000], ["M9", 168.000, 59.000], ["M9", 162.000, 63.000], ["M9", 165.000, 63.000], ["M9", 168.000, 63.000], ["M9", 162.000, 67.000], ["M9", 165.000, 67.000], ["M9", 168.000, 67.000], ["M9", 162.000, 71.000], ["M9", 165.000, 71.000], ["M9", 168.000, 71.000], ["M9", 162.000, 109.000], ["M9", 165.000, 109.000], ["M9", 168.000, 109.000], ["M9", 162.000, 113.000], ["M9", 165.000, 113.000], ["M9", 168.000, 113.000], ["M9", 162.000, 117.000], ["M9", 165.000, 117.000], ["M9", 168.000, 117.000], ["M9", 162.000, 121.000], ["M9", 165.000, 121.000], ["M9", 168.000, 121.000], ["M9", 162.000, 159.000], ["M9", 165.000, 159.000], ["M9", 168.000, 159.000], ["M9", 162.000, 163.000], ["M9", 165.000, 163.000], ["M9", 168.000, 163.000], ["M9", 162.000, 167.000], ["M9", 165.000, 167.000], ["M9", 168.000, 167.000], ["M9", 162.000, 171.000], ["M9", 165.000, 171.000], ["M9", 168.000, 171.000], ["M9", 162.000, 209.000], ["M9", 165.000, 209.000], ["M9", 168.000, 209.000], ["M9", 162.000, 213.000], ["M9", 165.000, 213.000], ["M9", 168.000, 213.000], ["M9", 162.000, 217.000], ["M9", 165.000, 217.000], ["M9", 168.000, 217.000], ["M9", 162.000, 221.000], ["M9", 165.000, 221.000], ["M9", 168.000, 221.000], ["M9", 162.000, 259.000], ["M9", 165.000, 259.000], ["M9", 168.000, 259.000], ["M9", 162.000, 263.000], ["M9", 165.000, 263.000], ["M9", 168.000, 263.000], ["M9", 162.000, 267.000], ["M9", 165.000, 267.000], ["M9", 168.000, 267.000], ["M9", 162.000, 271.000], ["M9", 165.000, 271.000], ["M9", 168.000, 271.000], ["M9", 212.000, 9.000], ["M9", 215.000, 9.000], ["M9", 218.000, 9.000], ["M9", 212.000, 13.000], ["M9", 215.000, 13.000], ["M9", 218.000, 13.000], ["M9", 212.000, 17.000], ["M9", 215.000, 17.000], ["M9", 218.000, 17.000], ["M9", 212.000, 21.000], ["M9", 215.000, 21.000], ["M9", 218.000, 21.000], ["M9", 212.000, 59.000], ["M9", 215.000, 59.000], ["M9", 218.000, 59.000], ["M9", 212.000, 63.000], ["M9", 215.000, 63.000], ["M9", 218.000, 63.000], ["M9", 212.000, 67.000], ["M9", 215.000, 67.000], ["M9", 218.000, 67.000], ["M9", 212.000, 71.000], ["M9", 215.000, 71.000], ["M9", 218.000, 71.000], ["M9", 212.000, 109.000], ["M9", 215.000, 109.000], ["M9", 218.000, 109.000], ["M9", 212.000, 113.000], ["M9", 215.000, 113.000], ["M9", 218.000, 113.000], ["M9", 212.000, 117.000], ["M9", 215.000, 117.000], ["M9", 218.000, 117.000], ["M9", 212.000, 121.000], ["M9", 215.000, 121.000], ["M9", 218.000, 121.000], ["M9", 212.000, 159.000], ["M9", 215.000, 159.000], ["M9", 218.000, 159.000], ["M9", 212.000, 163.000], ["M9", 215.000, 163.000], ["M9", 218.000, 163.000], ["M9", 212.000, 167.000], ["M9", 215.000, 167.000], ["M9", 218.000, 167.000], ["M9", 212.000, 171.000], ["M9", 215.000, 171.000], ["M9", 218.000, 171.000], ["M9", 212.000, 209.000], ["M9", 215.000, 209.000], ["M9", 218.000, 209.000], ["M9", 212.000, 213.000], ["M9", 215.000, 213.000], ["M9", 218.000, 213.000], ["M9", 212.000, 217.000], ["M9", 215.000, 217.000], ["M9", 218.000, 217.000], ["M9", 212.000, 221.000], ["M9", 215.000, 221.000], ["M9", 218.000, 221.000], ["M9", 212.000, 259.000], ["M9", 215.000, 259.000], ["M9", 218.000, 259.000], ["M9", 212.000, 263.000], ["M9", 215.000, 263.000], ["M9", 218.000, 263.000], ["M9", 212.000, 267.000], ["M9", 215.000, 267.000], ["M9", 218.000, 267.000], ["M9", 212.000, 271.000], ["M9", 215.000, 271.000], ["M9", 218.000, 271.000], ["M9", 262.000, 9.000], ["M9", 265.000, 9.000], ["M9", 268.000, 9.000], ["M9", 262.000, 13.000], ["M9", 265.000, 13.000], ["M9", 268.000, 13.000], ["M9", 262.000, 17.000], ["M9", 265.000, 17.000], ["M9", 268.000, 17.000], ["M9", 262.000, 21.000], ["M9", 265.000, 21.000], ["M9", 268.000, 21.000], ["M9", 262.000, 59.000], ["M9", 265.000, 59.000], ["M9", 268.000, 59.000], ["M9", 262.000, 63.000], ["M9", 265.000, 63.000], ["M9", 268.000, 63.000], ["M9", 262.000, 67.000], ["M9", 265.000, 67.000], ["M9", 268.000, 67.000], ["M9", 262.000, 71.000], ["M9", 265.000, 71.000], ["M9", 268.000, 71.000], ["M9", 262.000, 109.000], ["M9", 265.000, 109.000], ["M9", 268.000, 109.000], ["M9", 262.000, 113.000], ["M9", 265.000, 113.000], ["M9", 268.000, 113.000], ["M9", 262.000, 117.000], ["M9", 265.000, 117.000], ["M9", 268.000, 117.000], ["M9", 262.000, 121.000], ["M9", 265.000, 121.000], ["M9", 268.000, 121.000], ["M9", 262.000, 159.000], ["M9", 265.000, 159.000], ["M9", 268.000, 159.000], ["M9", 262.000, 163.000], ["M9", 265.000, 163.000], ["M9", 268.000, 163.000], ["M9", 262.000, 167.000], ["M9", 265.000, 167.000], ["M9", 268.000, 167.000], ["M9", 262.000, 171.000], ["M9", 265.000, 171.000], ["M9", 268.000, 171.000], ["M9", 262.000, 209.000], ["M9", 265.000, 209.000], ["M9", 268.000, 209.000], ["M9", 262.000, 213.000], ["M9", 265.000, 213.000], ["M9", 268.000, 213.000], ["M9", 262.000, 217.000], ["M9", 265.000, 217.000], ["M9", 268.000, 217.000], ["M9", 262.000, 221.000], ["M9", 265.000, 221.000], ["M9", 268.000, 221.000], ["M9", 262.000, 259.000], ["M9", 265.000, 259.000], ["M9", 268.000, 259.000], ["M9", 262.000, 263.000], ["M9", 265.000, 263.000], ["M9", 268.000, 263.000], ["M9", 262.000, 267.000], ["M9", 265.000, 267.000], ["M9", 268.000, 267.000], ["M9", 262.000, 271.000], ["M9", 265.000, 271.000], ["M9", 268.000, 271.000]]
sources.VSS = [["M9", 37.000, 34.000], ["M9", 40.000, 34.000], ["M9", 43.000, 34.000], ["M9", 37.000, 38.000], ["M9", 40.000, 38.000], ["M9", 43.000, 38.000], ["M9", 37.000, 42.000], ["M9", 40.000, 42.000], ["M9", 43.000, 42.000], ["M9", 37.000, 46.000], ["M9", 40.000, 46.000], ["M9", 43.000, 46.000], ["M9", 37.000, 84.000], ["M9", 40.000, 84.000], ["M9", 43.000, 84.000], ["M9", 37.000, 88.000], ["M9", 40.000, 88.000], ["M9", 43.000, 88.000], ["M9", 37.000, 92.000], ["M9", 40.000, 92.000], ["M9", 43.000, 92.000], ["M9", 37.000, 96.000], ["M9", 40.000, 96.000], ["M9", 43.000, 96.000], ["M9", 37.000, 134.000], ["M9", 40.000, 134.000], ["M9", 43.000, 134.000], ["M9", 37.000, 138.000], ["M9", 40.000, 138.000], ["M9", 43.000, 138.000], ["M9", 37.000, 142.000], ["M9", 40.000, 142.000], ["M9", 43.000, 142.000], ["M9", 37.000, 146.000], ["M9", 40.000, 146.000], ["M9", 43.000, 146.000], ["M9", 37.000, 184.000], ["M9", 40.000, 184.000], ["M9", 43.000, 184.000], ["M9", 37.000, 188.000], ["M9", 40.000, 188.000], ["M9", 43.000, 188.000], ["M9", 37.000, 192.000], ["M9", 40.000, 192.000], ["M9", 43.000, 192.000], ["M9", 37.000, 196.000], ["M9", 40.000, 196.000], ["M9", 43.000, 196.000], ["M9", 37.000, 234.000], ["M9", 40.000, 234.000], ["M9", 43.000, 234.000], ["M9", 37.000, 238.000], ["M9", 40.000, 238.000], ["M9", 43.000, 238.000], ["M9", 37.000, 242.000], ["M9", 40.000, 242.000], ["M9", 43.000, 242.000], ["M9", 37.000, 246.000], ["M9", 40.000, 246.000], ["M9", 43.000, 246.000], ["M9", 37.000, 284.000], ["M9", 40.000, 284.000], ["M9", 43.000, 284.000], ["M9", 37.000, 288.000], ["M9", 40.000, 288.000], ["M9", 43.000, 288.000], ["M9", 37.000, 292.000], ["M9", 40.000, 292.000], ["M9", 43.000, 292.000], ["M9", 37.000, 296.000], ["M9", 40.000, 296.000], ["M9", 43.000, 296.000], ["M9", 37.000, 334.000], ["M9", 40.000, 334.000], ["M9", 43.000, 334.000], ["M9", 37.000, 338.000], ["M9", 40.000, 338.000], ["M9", 43.000, 338.000], ["M9", 37.000, 342.000], ["M9", 40.000, 342.000], ["M9", 43.000, 342.000], ["M9", 37.000, 346.000], ["M9", 40.000, 346.000], ["M9", 43.000, 346.000], ["M9", 37.000, 384.000], ["M9", 40.000, 384.000], ["M9", 43.000, 384.000], ["M9", 37.000, 388.000], ["M9", 40.000, 388.000], ["M9", 43.000, 388.000], ["M9", 37.000, 392.000], ["M9", 40.000, 392.000], ["M9", 43.000, 392.000], ["M9", 37.000, 396.000], ["M9", 40.000, 396.000], ["M9", 43.000, 396.000], ["M9", 37.000, 434.000], ["M9", 40.000, 434.000], ["M9", 43.000, 434.000], ["M9", 37.000, 438.000], ["M9", 40.000, 438.000], ["M9", 43.000, 438.000], ["M9", 37.000, 442.000], ["M9", 40.000, 442.000], ["M9", 43.000, 442.000], ["M9", 37.000, 446.000], ["M9", 40.000, 446.000], ["M9", 43.000, 446.000], ["M9", 37.000, 484.000], ["M9", 40.000, 484.000], ["M9", 43.000, 484.000], ["M9", 37.000, 488.000], ["M9", 40.000, 488.000], ["M9", 43.000, 488.000], ["M9", 37.000, 492.000], ["M9", 40.000, 492.000], ["M9", 43.000, 492.000], ["M9", 37.000, 496.000], ["M9", 40.000, 496.000], ["M9", 43.000, 496.000], ["M9", 37.000, 534.000], ["M9", 40.000, 534.000], ["M9", 43.000, 534.000], ["M9", 37.000, 538.000], ["M9", 40.000, 538.000], ["M9", 43.000, 538.000], ["M9", 37.000, 542.000], ["M9", 40.000, 542.000], ["M9", 43.000, 542.000], ["M9", 37.000, 546.000], ["M9", 40.000, 546.000], ["M9", 43.000, 546.000], ["M9", 87.000, 34.000], ["M9", 90.000, 34.000], ["M9", 93.000, 34.000], ["M9", 87.000, 38.000], ["M9", 90.000, 38.000], ["M9", 93.000, 38.000], ["M9", 87.000, 42.000], ["M9", 90.000, 42.000], ["M9", 93.000, 42.000], ["M9", 87.000, 46.000], ["M9", 90.000, 46.000], ["M9", 93.000, 46.000], ["M9", 87.000, 84.000], ["M9", 90.000, 84.000], ["M9", 93.000, 84.000], ["M9", 87.000, 88.000], ["M9", 90.000, 88.000], ["M9", 93.000, 88.000], ["M9", 87.000, 92.000], ["M9", 90.000, 92.000], ["M9", 93.000, 92.000], ["M9", 87.000, 96.000], ["M9", 90.000, 96.000], ["M9", 93.000, 96.000], ["M9", 87.000, 134.000], ["M9", 90.000, 134.000], ["M9", 93.000, 134.000], ["M9", 87.000, 138.000], ["M9", 90.000, 138.000], ["M9", 93.000, 138.000], ["M9", 87.000, 142.000], ["M9", 90.000, 142.000], ["M9", 93.000, 142.000], ["M9", 87.000, 146.000], ["M9", 90.000, 146.000], ["M9", 93.000, 146.000], ["M9", 87.000, 184.000], ["M9", 90.000, 184.000], ["M9", 93.000, 184.000], ["M9", 87.000, 188.000], ["M9", 90.000, 188.000], ["M9", 93.000, 188.000], ["M9", 87.000, 192.000], ["M9", 90.000, 192.000], ["M9", 93.000, 192.000], ["M9", 87.000, 196.000], ["M9", 90.000, 196.000], ["M9", 93.000, 196.000], ["M9", 87.000, 234.000], ["M9", 90.000, 234.000], ["M9", 93.000, 234.000], ["M9", 87.000, 238.000], ["M9", 90.000, 238.000], ["M9", 93.000, 238.000], ["M9", 87.000, 242.000], ["M9", 90.000, 242.000], ["M9", 93.000, 242.000], ["M9", 87.000, 246.000], ["M9", 90.000, 246.000], ["M9", 93.000, 246.000], ["M9", 87.000, 284.000], ["M9", 90.000, 284.000], ["M9", 93.000, 284.000], ["M9", 87.000, 288.000], ["M9", 90.000, 288.000], ["M9", 93.000, 288.000], ["M9", 87.000, 292.000], ["M9", 90.000, 292.000], ["M9", 93.000, 292.000], ["M9", 87.000, 296.000], ["M9", 90.000, 296.000], ["M9", 93.000, 296.000], ["M9", 87.000, 334.000], ["M9", 90.000, 334.000], ["M9", 93.000, 334.000], ["M9", 87.000, 338.000], ["M9", 90.000, 338.000], ["M9", 93.000, 338.000], ["M9", 87.000, 342.000], ["M9", 90.000, 342.000], ["M9", 93.000, 342.000], ["M9", 87.000, 346.000], ["M9", 90.000, 346.000], ["M9", 93.000, 346.000], ["M9", 87.000, 384.000], ["M9", 90.000, 384.000], ["M9", 93.000, 384.000], ["M9", 87.000, 388.000], ["M9", 90.000, 388.000], ["M9", 93.000, 388.000], ["M9", 87.000, 392.000], ["M9", 90.000, 392.000], ["M9", 93.000, 392.000], ["M9", 87.000, 396.000], ["M9", 90.000, 396.000], ["M9", 93.000, 396.000], ["M9", 87.000, 434.000], ["M9", 90.000, 434.000], ["M9", 93.000, 434.000], ["M9", 87.000, 438.000], ["M9", 90.000, 438.000], ["M9", 93.000, 438.000], ["M9", 87.000, 442.000], ["M9", 90.000, 442.000], ["M9", 93.000, 442.000], ["M9", 87.000, 446.000], ["M9", 90.000, 446.000], ["M9", 93.000, 446.000], ["M9", 87.000, 484.000], ["M9", 90.000, 484.000], ["M9", 93.000, 484.000], ["M9", 87.000, 488.000], ["M9", 90.000, 488.000], ["M9", 93.000, 488.000], ["M9", 87.000, 492.000], ["M9", 90.000, 492.000], ["M9", 93.000, 492.000], ["M9", 87.000, 496.000], ["M9", 90.000, 496.000], ["M9", 93.000, 496.000], ["M9", 87.000, 534.000], ["M9", 90.000, 534.000], ["M9", 93.000, 534.000], ["M9", 87.000, 538.000], ["M9", 90.000, 538.000], ["M9", 93.000, 538.000], ["M9", 87.000, 542.000], ["M9", 90.000, 542.000], ["M9", 93.000, 542.000], ["M9", 87.000, 546.000], ["M9", 90.000, 546.000], ["M9", 93.000, 546.000], ["M9", 137.000, 34.000], ["M9", 140.000, 34.000], ["M9", 143.000, 34.000], ["M9", 137.000, 38.000], ["M9", 140.000, 38.000], ["M9", 143.000, 38.000], ["M9", 137.000, 42.000], ["M9", 140.000, 42.000], ["M9", 143.000, 42.000], ["M9", 137.000, 46.000], ["M9", 140.000, 46.000], ["M9", 143.000, 46.000], ["M9", 137.000, 84.000], ["M9", 140.000, 84.000], ["M9", 143.000, 84.000], ["M9", 137.000, 88.000], ["M9", 140.000, 88.000], ["M9", 143.000, 88.000], ["M9", 137.000, 92.000], ["M9", 140.000, 92.000], ["M9", 143.000, 92.000], ["M9", 137.000, 96.000], ["M9", 140.000, 96.000], ["M9", 143.000, 96.000], ["M9", 137.000, 134.000], ["M9", 140.000, 134.000], ["M9", 143.000, 134.000], ["M9", 137.000, 138.000], ["M9", 140.000, 138.000], ["M9", 143.000, 138.000], ["M9", 137.000, 142.000], ["M9", 140.000, 142.000], ["M9", 143.000, 142.000], ["M9", 137.000, 146.000], ["M9", 140.000, 146.000], ["M9", 143.000, 146.000], ["M9", 137.000, 184.000], ["M9", 140.000, 184.000], ["M9", 143.000, 184.000], ["M9", 137.000, 188.000], ["M9", 140.000, 188.000], ["M9", 143.000, 188.000], ["M9", 137.000, 192.000], ["M9", 140.000, 192.000], ["M9", 143.000, 192.000], ["M9", 137.000, 196.000], ["M9", 140.000, 196.000], ["M9", 143.000, 196.000], ["M9", 137.000, 234.000], ["M9", 140.000, 234.000], ["M9", 143.000, 234.000], ["M9", 137.000, 238.000], ["M9", 140.000, 238.000], ["M9", 143.000, 238.000], ["M9", 137.000, 242.000], ["M9", 140.000, 242.000], ["M9", 143.000, 242.000], ["M9", 137.000, 246.000], ["M9", 140.000, 246.000], ["M9", 143.000, 246.000], ["M9", 137.000, 284.000], ["M9", 140.000, 284.000], ["M9", 143.000, 284.000], ["M9", 137.000, 288.000], ["M9", 140.000, 288.000], ["M9", 143.000, 288.000], ["M9", 137.000, 292.000], ["M9", 140.000, 292.000], ["M9", 143.000, 292.000], ["M9", 137.000, 296.000], ["M9", 140.000, 296.000], ["M9", 143.000, 296.000], ["M9", 137.000, 334.000], ["M9", 140.000, 334.000], ["M9", 143.000, 334.000], ["M9", 137.000, 338.000], ["M9", 140.000, 338.000], ["M9", 143.000, 338.000], ["M9", 137.000, 342.000], ["M9", 140.000, 342.000], ["M9", 143.000, 342.000], ["M9", 137.000, 346.000], ["M9", 140.000, 346.000], ["M9", 143.000, 346.000], ["M9", 137.000, 384.000], ["M9", 140.000, 384.000], ["M9", 143.000, 384.000], ["M9", 137.000, 388.000], ["M9", 140.000, 388.000], ["M9", 143.000, 388.000], ["M9", 137.000, 392.000], ["M9", 140.000, 392.000], ["M9", 143.000, 392.000], ["M9", 137.000, 396.000], ["M9", 140.000, 396.000], ["M9", 143.000, 396.000], ["M9", 137.000, 434.000], ["M9", 140.000, 434.000], ["M9", 143.000, 434.000], ["M9", 137.000, 438.000], ["M9", 140.000, 438.000], ["M9", 143.000, 438.000], ["M9", 137.000, 442.000], ["M9", 140.000, 442.000], ["M9", 143.000, 442.000], ["M9", 137.000, 446.000], ["M9", 140.000, 446.000], ["M9", 143.000, 446.000], ["M9", 137.000, 484.000], ["M9", 140.000, 484.000], ["M9", 143.000, 484.000], ["M9", 137.000, 488.000], ["M9", 140.000, 488.000], ["M9", 143.000, 488.000], ["M9", 137.000, 492.000], ["M9", 140.000, 492.000], ["M9", 143.000, 492.000], ["M9", 137.000, 496.000], ["M9", 140.000, 496.000], ["M9", 143.000, 496.000], ["M9", 137.000, 534.000], ["M9", 140.000, 534.000], ["M9", 143.000, 534.000], ["M9", 137.000, 538.000], ["M9", 140.000, 538.000], ["M9", 143.000, 538.000], ["M9", 137.000, 542.000], ["M9", 140.000, 542.000], ["M9", 143.000, 542.000], ["M9", 137.000, 546.000], ["M9", 140.000, 546.000], ["M9", 143.000, 546.000], ["M9", 187.000, 34.000], ["M9", 190.000, 34.000], ["M9", 193.000, 34.000], ["M9", 187.000, 38.000], ["M9", 190.000, 38.000], ["M9", 193.000, 38.000], ["M9", 187.000, 42.000], ["M9", 190.000, 42.000], ["M9", 193.000, 42.000], ["M9", 187.000, 46.000], ["M9", 190.000, 46.000], ["M9", 193.000, 46.000], ["M9", 187.000, 84.000], ["M9", 190.000, 84.000], ["M9", 193.000, 84.000], ["M9", 187.000, 88.000], ["M9", 190.000, 88.000], ["M9", 193.000, 88.000], ["M9", 187.000, 92.000], ["M9", 190.000, 92.000], ["M9", 193.000, 92.000], ["M9", 187.000, 96.000], ["M9", 190.000, 96.000], ["M9", 193.000, 96.000], ["M9", 187.000, 134.000], ["M9", 190.000, 134.000], ["M9", 193.000, 134.000], ["M9", 187.000, 138.000], ["M9", 190.000, 138.000], ["M9", 193.000, 138.000], ["M9", 187.000, 142.000], ["M9", 190.000, 142.000], ["M9", 193.000, 142.000], ["M9", 187.000, 146.000], ["M9", 190.000, 146.000], ["M9", 193.000, 146.000], ["M9", 187.000, 184.000], ["M9", 190.000, 184.000], ["M9", 193.000, 184.000], ["M9", 187.000, 188.000], ["M9", 190.000, 188.000], ["M9", 193.000, 188.000], ["M9", 187.000, 192.000], ["M9", 190.000, 192.000], ["M9", 193.000, 192.000], ["M9", 187.000, 196.000], ["M9", 190.000, 196.000], ["M9", 193.000, 196.000], ["M9", 187.000, 234.000], ["M9", 190.000, 234.000], ["M9", 193.000, 234.000], ["M9", 187.000, 238.000], ["M9", 190.000, 238.000], ["M9", 193.000, 238.000], ["M9", 187.000, 242.000], ["M9", 190.000, 242.000], ["M9", 193.000, 242.000], ["M9", 187.000, 246.000], ["M9", 190.000, 246.000], ["M9", 193.000, 246.000], ["M9", 187.000, 284.000], ["M9", 190.000, 284.000], ["M9", 193.000, 284.000], ["M9", 187.000, 288.000], ["M9", 190.000, 288.000], ["M9", 193.000, 288.000], ["M9", 187.000, 292.000], ["M9", 190.000, 292.000], ["M9", 193.000, 292.000], ["M9", 237.000, 34.000], ["M9", 240.000, 34.000], ["M9", 243.000, 34.000], ["M9", 237.000, 38.000], ["M9", 240.000, 38.000], ["M9", 243.000, 38.000], ["M9", 237.000, 42.000], ["M9", 240.000, 42.000], ["M9", 243.000, 42.000], ["M9", 237.000, 46.000], ["M9", 240.000, 46.000], ["M9", 243.000, 46.000], ["M9", 237.000, 84.000], ["M9", 240.000, 84.000], ["M9", 243.000, 84.000], ["M9", 237.000, 88.000], ["M9", 240.000, 88.000], ["M9", 243.000, 88.000], ["M9", 237.000, 92.000], ["M9", 240.000, 92.000], ["M9", 243.000, 92.000], ["M9", 237.000, 96.000], ["M9", 240.000, 96.000], ["M9", 243.000, 96.000], ["M9", 237.000, 134.000], ["M9", 240.000, 134.000], ["M9", 243.000, 134.000], ["M9", 237.000, 138.000], ["M9", 240.000, 138.000], ["M9", 243.000, 138.000], ["M9", 237.000, 142.000], ["M9", 240.000, 142.000], ["M9", 243.000, 142.000], ["M9", 237.000, 146.000], ["M9", 240.000, 146.000], ["M9", 243.000, 146.000], ["M9", 237.000, 184.000], ["M9", 240.000, 184.000], ["M9", 243.000, 184.000], ["M9", 237.000, 188.000], ["M9", 240.000, 188.000], ["M9", 243.000, 188.000], ["M9", 237.000, 192.000], ["M9", 240.000, 192.000], ["M9", 243.000, 192.000], ["M9", 237.000, 196.000], ["M9", 240.000, 196.000], ["M9", 243.000, 196.000], ["M9", 237.000, 234.000], ["M9", 240.000, 234.000], ["M9", 243.000, 234.000], ["M9", 237.000, 238.000], ["M9", 240.000, 238.000], ["M9", 243.000, 238.000], ["M9", 237.000, 242.000], ["M9", 240.000, 242.000], ["M9", 243.000, 242.000], ["M9", 237.000, 246.000], ["M9", 240.000, 246.000], ["M9", 243.000, 246.000], ["M9", 237.000, 284.000], ["M9", 240.000, 284.000], ["M9", 243.000, 284.000], ["M9", 237.000, 288.000], ["M9", 240.000, 288.000], ["M9", 243.000, 288.000], ["M9", 237.000, 292.000], ["M9", 240.000, 292.000], ["M9", 243.000, 292.000], ["M9", 287.000, 34.000], ["M9", 290.000, 34.000], ["M9", 293.000, 34.000], ["M9", 287.000, 38.000], ["M9", 290.000, 38.000], ["M9", 293.000, 38.000], ["M9", 287.000, 42.000], ["M9", 290.000, 42.000], ["M9", 293.000, 42.000], ["M9", 287.000, 46.000], ["M9", 290.000, 46.000], ["M9", 293.000, 46.000], ["M9", 287.000, 84.000], ["M9", 290.000, 84.000], ["M9", 293.000, 84.000], ["M9", 287.000, 88.000], ["M9", 290.000, 88.000], ["M9", 293.000, 88.000], ["M9", 287.000, 92.000], ["M9", 290.000, 92.000], ["M9", 293.000, 92.000], ["M9", 287.000, 96.000], ["M9", 290.000, 96.000], ["M9", 293.000, 96.000], ["M9", 287.000, 134.000], ["M9", 290.000, 134.000], ["M9", 293.000, 134.000], ["M9", 287.000, 138.000], ["M9", 290.000, 138.000], ["M9", 293.000, 138.000], ["M9", 287.000, 142.000], ["M9", 290.000, 142.000], ["M9", 293.000, 142.000], ["M9", 287.000, 146.000], ["M9", 290.000, 146.000], ["M9", 293.000, 146.000], ["M9", 287.000, 184.000], ["M9", 290.000, 184.000], ["M9", 293.000, 184.000], ["M9", 287.000, 188.000], ["M9", 290.000, 188.000], ["M9", 293.000, 188.000], ["M9", 287.000, 192.000], ["M9", 290.000, 192.000], ["M9", 293.000, 192.000], ["M9", 287.000, 196.000], ["M9", 290.000, 196.000], ["M9", 293.000, 196.000], ["M9", 287.000, 234.000], ["M9", 290.000, 234.000], ["M9", 293.000, 234.000], ["M9", 287.000, 238.000], ["M9", 290.000, 238.000], ["M9", 293.000, 238.000], ["M9", 287.000, 242.000], ["M9", 290.000, 242.000], ["M9", 293.000, 242.000], ["M9", 287.000, 246.000], ["M9", 290.000, 246.000], ["M9", 293.000, 246.000], ["M9", 287.000, 284.000], ["M9", 290.000, 284.000], ["M9", 293.000, 284.000], ["M9", 287.000, 288.000], ["M9", 290.000, 288.000], ["M9", 293.000, 288.000], ["M9", 287.000, 292.000], ["M9", 290.000, 292.000], ["M9", 293.000, 292.000]]
