# Drop feed points under the bumps, written by flow/irc_top/power_sources.tcl; do not edit
[power]
sources.VDD = [
  ["M9", 47.080, 12.145],
  ["M9", 47.080, 19.145],
  ["M9", 47.080, 26.145],
  ["M9", 39.080, 12.145],
  ["M9", 39.080, 19.145],
  ["M9", 39.080, 26.145],
  ["M9", 47.080, 52.145],
  ["M9", 47.080, 59.145],
  ["M9", 47.080, 66.145],
  ["M9", 39.080, 52.145],
  ["M9", 39.080, 59.145],
  ["M9", 39.080, 66.145],
  ["M9", 47.080, 92.145],
  ["M9", 47.080, 99.145],
  ["M9", 47.080, 106.145],
  ["M9", 39.080, 92.145],
  ["M9", 39.080, 99.145],
  ["M9", 39.080, 106.145],
  ["M9", 47.080, 132.145],
  ["M9", 47.080, 139.145],
  ["M9", 47.080, 146.145],
  ["M9", 39.080, 132.145],
  ["M9", 39.080, 139.145],
  ["M9", 39.080, 146.145],
  ["M9", 47.080, 172.145],
  ["M9", 47.080, 179.145],
  ["M9", 47.080, 186.145],
  ["M9", 39.080, 172.145],
  ["M9", 39.080, 179.145],
  ["M9", 39.080, 186.145],
  ["M9", 47.080, 212.145],
  ["M9", 47.080, 219.145],
  ["M9", 47.080, 226.145],
  ["M9", 39.080, 212.145],
  ["M9", 39.080, 219.145],
  ["M9", 39.080, 226.145],
  ["M9", 47.080, 252.145],
  ["M9", 47.080, 259.145],
  ["M9", 47.080, 266.145],
  ["M9", 39.080, 252.145],
  ["M9", 39.080, 259.145],
  ["M9", 39.080, 266.145],
  ["M9", 47.080, 292.145],
  ["M9", 47.080, 299.145],
  ["M9", 47.080, 306.145],
  ["M9", 39.080, 292.145],
  ["M9", 39.080, 299.145],
  ["M9", 39.080, 306.145],
  ["M9", 47.080, 332.145],
  ["M9", 47.080, 339.145],
  ["M9", 47.080, 346.145],
  ["M9", 39.080, 332.145],
  ["M9", 39.080, 339.145],
  ["M9", 39.080, 346.145],
  ["M9", 87.080, 12.145],
  ["M9", 87.080, 19.145],
  ["M9", 87.080, 26.145],
  ["M9", 79.080, 12.145],
  ["M9", 79.080, 19.145],
  ["M9", 79.080, 26.145],
  ["M9", 87.080, 52.145],
  ["M9", 87.080, 59.145],
  ["M9", 87.080, 66.145],
  ["M9", 79.080, 52.145],
  ["M9", 79.080, 59.145],
  ["M9", 79.080, 66.145],
  ["M9", 87.080, 92.145],
  ["M9", 87.080, 99.145],
  ["M9", 87.080, 106.145],
  ["M9", 79.080, 92.145],
  ["M9", 79.080, 99.145],
  ["M9", 79.080, 106.145],
  ["M9", 87.080, 132.145],
  ["M9", 87.080, 139.145],
  ["M9", 87.080, 146.145],
  ["M9", 79.080, 132.145],
  ["M9", 79.080, 139.145],
  ["M9", 79.080, 146.145],
  ["M9", 87.080, 172.145],
  ["M9", 87.080, 179.145],
  ["M9", 87.080, 186.145],
  ["M9", 79.080, 172.145],
  ["M9", 79.080, 179.145],
  ["M9", 79.080, 186.145],
  ["M9", 87.080, 212.145],
  ["M9", 87.080, 219.145],
  ["M9", 87.080, 226.145],
  ["M9", 79.080, 212.145],
  ["M9", 79.080, 219.145],
  ["M9", 79.080, 226.145],
  ["M9", 87.080, 252.145],
  ["M9", 87.080, 259.145],
  ["M9", 87.080, 266.145],
  ["M9", 79.080, 252.145],
  ["M9", 79.080, 259.145],
  ["M9", 79.080, 266.145],
  ["M9", 87.080, 292.145],
  ["M9", 87.080, 299.145],
  ["M9", 87.080, 306.145],
  ["M9", 79.080, 292.145],
  ["M9", 79.080, 299.145],
  ["M9", 79.080, 306.145],
  ["M9", 87.080, 332.145],
  ["M9", 87.080, 339.145],
  ["M9", 87.080, 346.145],
  ["M9", 79.080, 332.145],
  ["M9", 79.080, 339.145],
  ["M9", 79.080, 346.145],
  ["M9", 127.080, 12.145],
  ["M9", 127.080, 19.145],
  ["M9", 127.080, 26.145],
  ["M9", 119.080, 12.145],
  ["M9", 119.080, 19.145],
  ["M9", 119.080, 26.145],
  ["M9", 127.080, 52.145],
  ["M9", 127.080, 59.145],
  ["M9", 127.080, 66.145],
  ["M9", 119.080, 52.145],
  ["M9", 119.080, 59.145],
  ["M9", 119.080, 66.145],
  ["M9", 127.080, 92.145],
  ["M9", 127.080, 99.145],
  ["M9", 127.080, 106.145],
  ["M9", 119.080, 92.145],
  ["M9", 119.080, 99.145],
  ["M9", 119.080, 106.145],
  ["M9", 127.080, 132.145],
  ["M9", 127.080, 139.145],
  ["M9", 127.080, 146.145],
  ["M9", 119.080, 132.145],
  ["M9", 119.080, 139.145],
  ["M9", 119.080, 146.145],
  ["M9", 127.080, 172.145],
  ["M9", 127.080, 179.145],
  ["M9", 127.080, 186.145],
  ["M9", 119.080, 172.145],
  ["M9", 119.080, 179.145],
  ["M9", 119.080, 186.145],
  ["M9", 127.080, 212.145],
  ["M9", 127.080, 219.145],
  ["M9", 127.080, 226.145],
  ["M9", 119.080, 212.145],
  ["M9", 119.080, 219.145],
  ["M9", 119.080, 226.145],
  ["M9", 127.080, 252.145],
  ["M9", 127.080, 259.145],
  ["M9", 127.080, 266.145],
  ["M9", 119.080, 252.145],
  ["M9", 119.080, 259.145],
  ["M9", 119.080, 266.145],
  ["M9", 127.080, 292.145],
  ["M9", 127.080, 299.145],
  ["M9", 127.080, 306.145],
  ["M9", 119.080, 292.145],
  ["M9", 119.080, 299.145],
  ["M9", 119.080, 306.145],
  ["M9", 127.080, 332.145],
  ["M9", 127.080, 339.145],
  ["M9", 127.080, 346.145],
  ["M9", 119.080, 332.145],
  ["M9", 119.080, 339.145],
  ["M9", 119.080, 346.145],
  ["M9", 167.080, 12.145],
  ["M9", 167.080, 19.145],
  ["M9", 167.080, 26.145],
  ["M9", 159.080, 12.145],
  ["M9", 159.080, 19.145],
  ["M9", 159.080, 26.145],
  ["M9", 167.080, 52.145],
  ["M9", 167.080, 59.145],
  ["M9", 167.080, 66.145],
  ["M9", 159.080, 52.145],
  ["M9", 159.080, 59.145],
  ["M9", 159.080, 66.145],
  ["M9", 167.080, 92.145],
  ["M9", 167.080, 99.145],
  ["M9", 167.080, 106.145],
  ["M9", 159.080, 92.145],
  ["M9", 159.080, 99.145],
  ["M9", 159.080, 106.145],
  ["M9", 167.080, 132.145],
  ["M9", 167.080, 139.145],
  ["M9", 167.080, 146.145],
  ["M9", 159.080, 132.145],
  ["M9", 159.080, 139.145],
  ["M9", 159.080, 146.145],
  ["M9", 167.080, 172.145],
  ["M9", 167.080, 179.145],
  ["M9", 167.080, 186.145],
  ["M9", 159.080, 172.145],
  ["M9", 159.080, 179.145],
  ["M9", 159.080, 186.145],
  ["M9", 167.080, 212.145],
  ["M9", 167.080, 219.145],
  ["M9", 167.080, 226.145],
  ["M9", 159.080, 212.145],
  ["M9", 159.080, 219.145],
  ["M9", 159.080, 226.145],
  ["M9", 167.080, 252.145],
  ["M9", 167.080, 259.145],
  ["M9", 167.080, 266.145],
  ["M9", 159.080, 252.145],
  ["M9", 159.080, 259.145],
  ["M9", 159.080, 266.145],
  ["M9", 167.080, 292.145],
  ["M9", 167.080, 299.145],
  ["M9", 167.080, 306.145],
  ["M9", 159.080, 292.145],
  ["M9", 159.080, 299.145],
  ["M9", 159.080, 306.145],
  ["M9", 167.080, 332.145],
  ["M9", 167.080, 339.145],
  ["M9", 167.080, 346.145],
  ["M9", 159.080, 332.145],
  ["M9", 159.080, 339.145],
  ["M9", 159.080, 346.145],
  ["M9", 207.080, 12.145],
  ["M9", 207.080, 19.145],
  ["M9", 207.080, 26.145],
  ["M9", 199.080, 12.145],
  ["M9", 199.080, 19.145],
  ["M9", 199.080, 26.145],
  ["M9", 207.080, 52.145],
  ["M9", 207.080, 59.145],
  ["M9", 207.080, 66.145],
  ["M9", 199.080, 52.145],
  ["M9", 199.080, 59.145],
  ["M9", 199.080, 66.145],
  ["M9", 207.080, 92.145],
  ["M9", 207.080, 99.145],
  ["M9", 207.080, 106.145],
  ["M9", 199.080, 92.145],
  ["M9", 199.080, 99.145],
  ["M9", 199.080, 106.145],
  ["M9", 207.080, 132.145],
  ["M9", 207.080, 139.145],
  ["M9", 207.080, 146.145],
  ["M9", 199.080, 132.145],
  ["M9", 199.080, 139.145],
  ["M9", 199.080, 146.145],
  ["M9", 207.080, 172.145],
  ["M9", 207.080, 179.145],
  ["M9", 207.080, 186.145],
  ["M9", 199.080, 172.145],
  ["M9", 199.080, 179.145],
  ["M9", 199.080, 186.145],
  ["M9", 207.080, 212.145],
  ["M9", 207.080, 219.145],
  ["M9", 207.080, 226.145],
  ["M9", 199.080, 212.145],
  ["M9", 199.080, 219.145],
  ["M9", 199.080, 226.145],
  ["M9", 207.080, 252.145],
  ["M9", 207.080, 259.145],
  ["M9", 207.080, 266.145],
  ["M9", 199.080, 252.145],
  ["M9", 199.080, 259.145],
  ["M9", 199.080, 266.145],
  ["M9", 207.080, 292.145],
  ["M9", 207.080, 299.145],
  ["M9", 207.080, 306.145],
  ["M9", 199.080, 292.145],
  ["M9", 199.080, 299.145],
  ["M9", 199.080, 306.145],
  ["M9", 207.080, 332.145],
  ["M9", 207.080, 339.145],
  ["M9", 207.080, 346.145],
  ["M9", 199.080, 332.145],
  ["M9", 199.080, 339.145],
  ["M9", 199.080, 346.145],
  ["M9", 247.080, 12.145],
  ["M9", 247.080, 19.145],
  ["M9", 247.080, 26.145],
  ["M9", 239.080, 12.145],
  ["M9", 239.080, 19.145],
  ["M9", 239.080, 26.145],
  ["M9", 247.080, 52.145],
  ["M9", 247.080, 59.145],
  ["M9", 247.080, 66.145],
  ["M9", 239.080, 52.145],
  ["M9", 239.080, 59.145],
  ["M9", 239.080, 66.145],
  ["M9", 247.080, 92.145],
  ["M9", 247.080, 99.145],
  ["M9", 247.080, 106.145],
  ["M9", 239.080, 92.145],
  ["M9", 239.080, 99.145],
  ["M9", 239.080, 106.145],
  ["M9", 247.080, 132.145],
  ["M9", 247.080, 139.145],
  ["M9", 247.080, 146.145],
  ["M9", 239.080, 132.145],
  ["M9", 239.080, 139.145],
  ["M9", 239.080, 146.145],
  ["M9", 247.080, 172.145],
  ["M9", 247.080, 179.145],
  ["M9", 247.080, 186.145],
  ["M9", 239.080, 172.145],
  ["M9", 239.080, 179.145],
  ["M9", 239.080, 186.145],
  ["M9", 247.080, 212.145],
  ["M9", 247.080, 219.145],
  ["M9", 247.080, 226.145],
  ["M9", 239.080, 212.145],
  ["M9", 239.080, 219.145],
  ["M9", 239.080, 226.145],
  ["M9", 247.080, 252.145],
  ["M9", 247.080, 259.145],
  ["M9", 247.080, 266.145],
  ["M9", 239.080, 252.145],
  ["M9", 239.080, 259.145],
  ["M9", 239.080, 266.145],
  ["M9", 247.080, 292.145],
  ["M9", 247.080, 299.145],
  ["M9", 247.080, 306.145],
  ["M9", 239.080, 292.145],
  ["M9", 239.080, 299.145],
  ["M9", 239.080, 306.145],
  ["M9", 247.080, 332.145],
  ["M9", 247.080, 339.145],
  ["M9", 247.080, 346.145],
  ["M9", 239.080, 332.145],
  ["M9", 239.080, 339.145],
  ["M9", 239.080, 346.145],
  ["M9", 287.080, 12.145],
  ["M9", 287.080, 19.145],
  ["M9", 287.080, 26.145],
  ["M9", 279.080, 12.145],
  ["M9", 279.080, 19.145],
  ["M9", 279.080, 26.145],
  ["M9", 287.080, 52.145],
  ["M9", 287.080, 59.145],
  ["M9", 287.080, 66.145],
  ["M9", 279.080, 52.145],
  ["M9", 279.080, 59.145],
  ["M9", 279.080, 66.145],
  ["M9", 287.080, 92.145],
  ["M9", 287.080, 99.145],
  ["M9", 287.080, 106.145],
  ["M9", 279.080, 92.145],
  ["M9", 279.080, 99.145],
  ["M9", 279.080, 106.145],
  ["M9", 287.080, 132.145],
  ["M9", 287.080, 139.145],
  ["M9", 287.080, 146.145],
  ["M9", 279.080, 132.145],
  ["M9", 279.080, 139.145],
  ["M9", 279.080, 146.145],
  ["M9", 287.080, 172.145],
  ["M9", 287.080, 179.145],
  ["M9", 287.080, 186.145],
  ["M9", 279.080, 172.145],
  ["M9", 279.080, 179.145],
  ["M9", 279.080, 186.145],
  ["M9", 287.080, 212.145],
  ["M9", 287.080, 219.145],
  ["M9", 287.080, 226.145],
  ["M9", 279.080, 212.145],
  ["M9", 279.080, 219.145],
  ["M9", 279.080, 226.145],
  ["M9", 287.080, 252.145],
  ["M9", 287.080, 259.145],
  ["M9", 287.080, 266.145],
  ["M9", 279.080, 252.145],
  ["M9", 279.080, 259.145],
  ["M9", 279.080, 266.145],
  ["M9", 287.080, 292.145],
  ["M9", 287.080, 299.145],
  ["M9", 287.080, 306.145],
  ["M9", 279.080, 292.145],
  ["M9", 279.080, 299.145],
  ["M9", 279.080, 306.145],
  ["M9", 287.080, 332.145],
  ["M9", 287.080, 339.145],
  ["M9", 287.080, 346.145],
  ["M9", 279.080, 332.145],
  ["M9", 279.080, 339.145],
  ["M9", 279.080, 346.145],
  ["M9", 327.080, 12.145],
  ["M9", 327.080, 19.145],
  ["M9", 327.080, 26.145],
  ["M9", 319.080, 12.145],
  ["M9", 319.080, 19.145],
  ["M9", 319.080, 26.145],
  ["M9", 327.080, 52.145],
  ["M9", 327.080, 59.145],
  ["M9", 327.080, 66.145],
  ["M9", 319.080, 52.145],
  ["M9", 319.080, 59.145],
  ["M9", 319.080, 66.145],
  ["M9", 327.080, 92.145],
  ["M9", 327.080, 99.145],
  ["M9", 327.080, 106.145],
  ["M9", 319.080, 92.145],
  ["M9", 319.080, 99.145],
  ["M9", 319.080, 106.145],
  ["M9", 327.080, 132.145],
  ["M9", 327.080, 139.145],
  ["M9", 327.080, 146.145],
  ["M9", 319.080, 132.145],
  ["M9", 319.080, 139.145],
  ["M9", 319.080, 146.145],
  ["M9", 327.080, 172.145],
  ["M9", 327.080, 179.145],
  ["M9", 327.080, 186.145],
  ["M9", 319.080, 172.145],
  ["M9", 319.080, 179.145],
  ["M9", 319.080, 186.145],
  ["M9", 327.080, 212.145],
  ["M9", 327.080, 219.145],
  ["M9", 327.080, 226.145],
  ["M9", 319.080, 212.145],
  ["M9", 319.080, 219.145],
  ["M9", 319.080, 226.145],
  ["M9", 327.080, 252.145],
  ["M9", 327.080, 259.145],
  ["M9", 327.080, 266.145],
  ["M9", 319.080, 252.145],
  ["M9", 319.080, 259.145],
  ["M9", 319.080, 266.145],
  ["M9", 327.080, 292.145],
  ["M9", 327.080, 299.145],
  ["M9", 327.080, 306.145],
  ["M9", 319.080, 292.145],
  ["M9", 319.080, 299.145],
  ["M9", 319.080, 306.145],
  ["M9", 327.080, 332.145],
  ["M9", 327.080, 339.145],
  ["M9", 327.080, 346.145],
  ["M9", 319.080, 332.145],
  ["M9", 319.080, 339.145],
  ["M9", 319.080, 346.145],
  ["M9", 367.080, 12.145],
  ["M9", 367.080, 19.145],
  ["M9", 367.080, 26.145],
  ["M9", 359.080, 12.145],
  ["M9", 359.080, 19.145],
  ["M9", 359.080, 26.145],
  ["M9", 367.080, 52.145],
  ["M9", 367.080, 59.145],
  ["M9", 367.080, 66.145],
  ["M9", 359.080, 52.145],
  ["M9", 359.080, 59.145],
  ["M9", 359.080, 66.145],
  ["M9", 367.080, 92.145],
  ["M9", 367.080, 99.145],
  ["M9", 367.080, 106.145],
  ["M9", 359.080, 92.145],
  ["M9", 359.080, 99.145],
  ["M9", 359.080, 106.145],
  ["M9", 367.080, 132.145],
  ["M9", 367.080, 139.145],
  ["M9", 367.080, 146.145],
  ["M9", 359.080, 132.145],
  ["M9", 359.080, 139.145],
  ["M9", 359.080, 146.145],
  ["M9", 367.080, 172.145],
  ["M9", 367.080, 179.145],
  ["M9", 367.080, 186.145],
  ["M9", 359.080, 172.145],
  ["M9", 359.080, 179.145],
  ["M9", 359.080, 186.145],
  ["M9", 367.080, 212.145],
  ["M9", 367.080, 219.145],
  ["M9", 367.080, 226.145],
  ["M9", 359.080, 212.145],
  ["M9", 359.080, 219.145],
  ["M9", 359.080, 226.145],
  ["M9", 367.080, 252.145],
  ["M9", 367.080, 259.145],
  ["M9", 367.080, 266.145],
  ["M9", 359.080, 252.145],
  ["M9", 359.080, 259.145],
  ["M9", 359.080, 266.145],
  ["M9", 367.080, 292.145],
  ["M9", 367.080, 299.145],
  ["M9", 367.080, 306.145],
  ["M9", 359.080, 292.145],
  ["M9", 359.080, 299.145],
  ["M9", 359.080, 306.145],
  ["M9", 367.080, 332.145],
  ["M9", 367.080, 339.145],
  ["M9", 367.080, 346.145],
  ["M9", 359.080, 332.145],
  ["M9", 359.080, 339.145],
  ["M9", 359.080, 346.145],
  ["M9", 407.080, 12.145],
  ["M9", 407.080, 19.145],
  ["M9", 407.080, 26.145],
  ["M9", 399.080, 12.145],
  ["M9", 399.080, 19.145],
  ["M9", 399.080, 26.145],
  ["M9", 407.080, 52.145],
  ["M9", 407.080, 59.145],
  ["M9", 407.080, 66.145],
  ["M9", 399.080, 52.145],
  ["M9", 399.080, 59.145],
  ["M9", 399.080, 66.145],
  ["M9", 407.080, 92.145],
  ["M9", 407.080, 99.145],
  ["M9", 407.080, 106.145],
  ["M9", 399.080, 92.145],
  ["M9", 399.080, 99.145],
  ["M9", 399.080, 106.145],
  ["M9", 407.080, 132.145],
  ["M9", 407.080, 139.145],
  ["M9", 407.080, 146.145],
  ["M9", 399.080, 132.145],
  ["M9", 399.080, 139.145],
  ["M9", 399.080, 146.145],
  ["M9", 407.080, 172.145],
  ["M9", 407.080, 179.145],
  ["M9", 407.080, 186.145],
  ["M9", 399.080, 172.145],
  ["M9", 399.080, 179.145],
  ["M9", 399.080, 186.145],
  ["M9", 407.080, 212.145],
  ["M9", 407.080, 219.145],
  ["M9", 407.080, 226.145],
  ["M9", 399.080, 212.145],
  ["M9", 399.080, 219.145],
  ["M9", 399.080, 226.145],
  ["M9", 407.080, 252.145],
  ["M9", 407.080, 259.145],
  ["M9", 407.080, 266.145],
  ["M9", 399.080, 252.145],
  ["M9", 399.080, 259.145],
  ["M9", 399.080, 266.145],
  ["M9", 407.080, 292.145],
  ["M9", 407.080, 299.145],
  ["M9", 407.080, 306.145],
  ["M9", 399.080, 292.145],
  ["M9", 399.080, 299.145],
  ["M9", 399.080, 306.145],
  ["M9", 407.080, 332.145],
  ["M9", 407.080, 339.145],
  ["M9", 407.080, 346.145],
  ["M9", 399.080, 332.145],
  ["M9", 399.080, 339.145],
  ["M9", 399.080, 346.145],
  ["M9", 447.080, 12.145],
  ["M9", 447.080, 19.145],
  ["M9", 447.080, 26.145],
  ["M9", 439.080, 12.145],
  ["M9", 439.080, 19.145],
  ["M9", 439.080, 26.145],
  ["M9", 447.080, 52.145],
  ["M9", 447.080, 59.145],
  ["M9", 447.080, 66.145],
  ["M9", 439.080, 52.145],
  ["M9", 439.080, 59.145],
  ["M9", 439.080, 66.145],
  ["M9", 447.080, 92.145],
  ["M9", 447.080, 99.145],
  ["M9", 447.080, 106.145],
  ["M9", 439.080, 92.145],
  ["M9", 439.080, 99.145],
  ["M9", 439.080, 106.145],
  ["M9", 447.080, 132.145],
  ["M9", 447.080, 139.145],
  ["M9", 447.080, 146.145],
  ["M9", 439.080, 132.145],
  ["M9", 439.080, 139.145],
  ["M9", 439.080, 146.145],
  ["M9", 447.080, 172.145],
  ["M9", 447.080, 179.145],
  ["M9", 447.080, 186.145],
  ["M9", 439.080, 172.145],
  ["M9", 439.080, 179.145],
  ["M9", 439.080, 186.145],
  ["M9", 447.080, 212.145],
  ["M9", 447.080, 219.145],
  ["M9", 447.080, 226.145],
  ["M9", 439.080, 212.145],
  ["M9", 439.080, 219.145],
  ["M9", 439.080, 226.145],
  ["M9", 447.080, 252.145],
  ["M9", 447.080, 259.145],
  ["M9", 447.080, 266.145],
  ["M9", 439.080, 252.145],
  ["M9", 439.080, 259.145],
  ["M9", 439.080, 266.145],
  ["M9", 447.080, 292.145],
  ["M9", 447.080, 299.145],
  ["M9", 447.080, 306.145],
  ["M9", 439.080, 292.145],
  ["M9", 439.080, 299.145],
  ["M9", 439.080, 306.145],
  ["M9", 447.080, 332.145],
  ["M9", 447.080, 339.145],
  ["M9", 447.080, 346.145],
  ["M9", 439.080, 332.145],
  ["M9", 439.080, 339.145],
  ["M9", 439.080, 346.145],
  ["M9", 487.080, 12.145],
  ["M9", 487.080, 19.145],
  ["M9", 487.080, 26.145],
  ["M9", 479.080, 12.145],
  ["M9", 479.080, 19.145],
  ["M9", 479.080, 26.145],
  ["M9", 487.080, 52.145],
  ["M9", 487.080, 59.145],
  ["M9", 487.080, 66.145],
  ["M9", 479.080, 52.145],
  ["M9", 479.080, 59.145],
  ["M9", 479.080, 66.145],
  ["M9", 487.080, 92.145],
  ["M9", 487.080, 99.145],
  ["M9", 487.080, 106.145],
  ["M9", 479.080, 92.145],
  ["M9", 479.080, 99.145],
  ["M9", 479.080, 106.145],
  ["M9", 487.080, 132.145],
  ["M9", 487.080, 139.145],
  ["M9", 487.080, 146.145],
  ["M9", 479.080, 132.145],
  ["M9", 479.080, 139.145],
  ["M9", 479.080, 146.145],
  ["M9", 487.080, 172.145],
  ["M9", 487.080, 179.145],
  ["M9", 487.080, 186.145],
  ["M9", 479.080, 172.145],
  ["M9", 479.080, 179.145],
  ["M9", 479.080, 186.145],
  ["M9", 487.080, 212.145],
  ["M9", 487.080, 219.145],
  ["M9", 487.080, 226.145],
  ["M9", 479.080, 212.145],
  ["M9", 479.080, 219.145],
  ["M9", 479.080, 226.145],
  ["M9", 487.080, 252.145],
  ["M9", 487.080, 259.145],
  ["M9", 487.080, 266.145],
  ["M9", 479.080, 252.145],
  ["M9", 479.080, 259.145],
  ["M9", 479.080, 266.145],
  ["M9", 487.080, 292.145],
  ["M9", 487.080, 299.145],
  ["M9", 487.080, 306.145],
  ["M9", 479.080, 292.145],
  ["M9", 479.080, 299.145],
  ["M9", 479.080, 306.145],
  ["M9", 487.080, 332.145],
  ["M9", 487.080, 339.145],
  ["M9", 487.080, 346.145],
  ["M9", 479.080, 332.145],
  ["M9", 479.080, 339.145],
  ["M9", 479.080, 346.145],
  ["M9", 527.080, 12.145],
  ["M9", 527.080, 19.145],
  ["M9", 527.080, 26.145],
  ["M9", 519.080, 12.145],
  ["M9", 519.080, 19.145],
  ["M9", 519.080, 26.145],
  ["M9", 527.080, 52.145],
  ["M9", 527.080, 59.145],
  ["M9", 527.080, 66.145],
  ["M9", 519.080, 52.145],
  ["M9", 519.080, 59.145],
  ["M9", 519.080, 66.145],
  ["M9", 527.080, 92.145],
  ["M9", 527.080, 99.145],
  ["M9", 527.080, 106.145],
  ["M9", 519.080, 92.145],
  ["M9", 519.080, 99.145],
  ["M9", 519.080, 106.145],
  ["M9", 527.080, 132.145],
  ["M9", 527.080, 139.145],
  ["M9", 527.080, 146.145],
  ["M9", 519.080, 132.145],
  ["M9", 519.080, 139.145],
  ["M9", 519.080, 146.145],
  ["M9", 527.080, 172.145],
  ["M9", 527.080, 179.145],
  ["M9", 527.080, 186.145],
  ["M9", 519.080, 172.145],
  ["M9", 519.080, 179.145],
  ["M9", 519.080, 186.145],
  ["M9", 527.080, 212.145],
  ["M9", 527.080, 219.145],
  ["M9", 527.080, 226.145],
  ["M9", 519.080, 212.145],
  ["M9", 519.080, 219.145],
  ["M9", 519.080, 226.145],
  ["M9", 527.080, 252.145],
  ["M9", 527.080, 259.145],
  ["M9", 527.080, 266.145],
  ["M9", 519.080, 252.145],
  ["M9", 519.080, 259.145],
  ["M9", 519.080, 266.145],
  ["M9", 527.080, 292.145],
  ["M9", 527.080, 299.145],
  ["M9", 527.080, 306.145],
  ["M9", 519.080, 292.145],
  ["M9", 519.080, 299.145],
  ["M9", 519.080, 306.145],
  ["M9", 527.080, 332.145],
  ["M9", 527.080, 339.145],
  ["M9", 527.080, 346.145],
  ["M9", 519.080, 332.145],
  ["M9", 519.080, 339.145],
  ["M9", 519.080, 346.145],
]
sources.VSS = [
  ["M9", 27.080, 32.145],
  ["M9", 27.080, 39.145],
  ["M9", 27.080, 46.145],
  ["M9", 19.080, 32.145],
  ["M9", 19.080, 39.145],
  ["M9", 19.080, 46.145],
  ["M9", 27.080, 72.145],
  ["M9", 27.080, 79.145],
  ["M9", 27.080, 86.145],
  ["M9", 19.080, 72.145],
  ["M9", 19.080, 79.145],
  ["M9", 19.080, 86.145],
  ["M9", 27.080, 112.145],
  ["M9", 27.080, 119.145],
  ["M9", 27.080, 126.145],
  ["M9", 19.080, 112.145],
  ["M9", 19.080, 119.145],
  ["M9", 19.080, 126.145],
  ["M9", 27.080, 152.145],
  ["M9", 27.080, 159.145],
  ["M9", 27.080, 166.145],
  ["M9", 19.080, 152.145],
  ["M9", 19.080, 159.145],
  ["M9", 19.080, 166.145],
  ["M9", 27.080, 192.145],
  ["M9", 27.080, 199.145],
  ["M9", 27.080, 206.145],
  ["M9", 19.080, 192.145],
  ["M9", 19.080, 199.145],
  ["M9", 19.080, 206.145],
  ["M9", 27.080, 232.145],
  ["M9", 27.080, 239.145],
  ["M9", 27.080, 246.145],
  ["M9", 19.080, 232.145],
  ["M9", 19.080, 239.145],
  ["M9", 19.080, 246.145],
  ["M9", 27.080, 272.145],
  ["M9", 27.080, 279.145],
  ["M9", 27.080, 286.145],
  ["M9", 19.080, 272.145],
  ["M9", 19.080, 279.145],
  ["M9", 19.080, 286.145],
  ["M9", 27.080, 312.145],
  ["M9", 27.080, 319.145],
  ["M9", 27.080, 326.145],
  ["M9", 19.080, 312.145],
  ["M9", 19.080, 319.145],
  ["M9", 19.080, 326.145],
  ["M9", 67.080, 32.145],
  ["M9", 67.080, 39.145],
  ["M9", 67.080, 46.145],
  ["M9", 59.080, 32.145],
  ["M9", 59.080, 39.145],
  ["M9", 59.080, 46.145],
  ["M9", 67.080, 72.145],
  ["M9", 67.080, 79.145],
  ["M9", 67.080, 86.145],
  ["M9", 59.080, 72.145],
  ["M9", 59.080, 79.145],
  ["M9", 59.080, 86.145],
  ["M9", 67.080, 112.145],
  ["M9", 67.080, 119.145],
  ["M9", 67.080, 126.145],
  ["M9", 59.080, 112.145],
  ["M9", 59.080, 119.145],
  ["M9", 59.080, 126.145],
  ["M9", 67.080, 152.145],
  ["M9", 67.080, 159.145],
  ["M9", 67.080, 166.145],
  ["M9", 59.080, 152.145],
  ["M9", 59.080, 159.145],
  ["M9", 59.080, 166.145],
  ["M9", 67.080, 192.145],
  ["M9", 67.080, 199.145],
  ["M9", 67.080, 206.145],
  ["M9", 59.080, 192.145],
  ["M9", 59.080, 199.145],
  ["M9", 59.080, 206.145],
  ["M9", 67.080, 232.145],
  ["M9", 67.080, 239.145],
  ["M9", 67.080, 246.145],
  ["M9", 59.080, 232.145],
  ["M9", 59.080, 239.145],
  ["M9", 59.080, 246.145],
  ["M9", 67.080, 272.145],
  ["M9", 67.080, 279.145],
  ["M9", 67.080, 286.145],
  ["M9", 59.080, 272.145],
  ["M9", 59.080, 279.145],
  ["M9", 59.080, 286.145],
  ["M9", 67.080, 312.145],
  ["M9", 67.080, 319.145],
  ["M9", 67.080, 326.145],
  ["M9", 59.080, 312.145],
  ["M9", 59.080, 319.145],
  ["M9", 59.080, 326.145],
  ["M9", 107.080, 32.145],
  ["M9", 107.080, 39.145],
  ["M9", 107.080, 46.145],
  ["M9", 99.080, 32.145],
  ["M9", 99.080, 39.145],
  ["M9", 99.080, 46.145],
  ["M9", 107.080, 72.145],
  ["M9", 107.080, 79.145],
  ["M9", 107.080, 86.145],
  ["M9", 99.080, 72.145],
  ["M9", 99.080, 79.145],
  ["M9", 99.080, 86.145],
  ["M9", 107.080, 112.145],
  ["M9", 107.080, 119.145],
  ["M9", 107.080, 126.145],
  ["M9", 99.080, 112.145],
  ["M9", 99.080, 119.145],
  ["M9", 99.080, 126.145],
  ["M9", 107.080, 152.145],
  ["M9", 107.080, 159.145],
  ["M9", 107.080, 166.145],
  ["M9", 99.080, 152.145],
  ["M9", 99.080, 159.145],
  ["M9", 99.080, 166.145],
  ["M9", 107.080, 192.145],
  ["M9", 107.080, 199.145],
  ["M9", 107.080, 206.145],
  ["M9", 99.080, 192.145],
  ["M9", 99.080, 199.145],
  ["M9", 99.080, 206.145],
  ["M9", 107.080, 232.145],
  ["M9", 107.080, 239.145],
  ["M9", 107.080, 246.145],
  ["M9", 99.080, 232.145],
  ["M9", 99.080, 239.145],
  ["M9", 99.080, 246.145],
  ["M9", 107.080, 272.145],
  ["M9", 107.080, 279.145],
  ["M9", 107.080, 286.145],
  ["M9", 99.080, 272.145],
  ["M9", 99.080, 279.145],
  ["M9", 99.080, 286.145],
  ["M9", 107.080, 312.145],
  ["M9", 107.080, 319.145],
  ["M9", 107.080, 326.145],
  ["M9", 99.080, 312.145],
  ["M9", 99.080, 319.145],
  ["M9", 99.080, 326.145],
  ["M9", 147.080, 32.145],
  ["M9", 147.080, 39.145],
  ["M9", 147.080, 46.145],
  ["M9", 139.080, 32.145],
  ["M9", 139.080, 39.145],
  ["M9", 139.080, 46.145],
  ["M9", 147.080, 72.145],
  ["M9", 147.080, 79.145],
  ["M9", 147.080, 86.145],
  ["M9", 139.080, 72.145],
  ["M9", 139.080, 79.145],
  ["M9", 139.080, 86.145],
  ["M9", 147.080, 112.145],
  ["M9", 147.080, 119.145],
  ["M9", 147.080, 126.145],
  ["M9", 139.080, 112.145],
  ["M9", 139.080, 119.145],
  ["M9", 139.080, 126.145],
  ["M9", 147.080, 152.145],
  ["M9", 147.080, 159.145],
  ["M9", 147.080, 166.145],
  ["M9", 139.080, 152.145],
  ["M9", 139.080, 159.145],
  ["M9", 139.080, 166.145],
  ["M9", 147.080, 192.145],
  ["M9", 147.080, 199.145],
  ["M9", 147.080, 206.145],
  ["M9", 139.080, 192.145],
  ["M9", 139.080, 199.145],
  ["M9", 139.080, 206.145],
  ["M9", 147.080, 232.145],
  ["M9", 147.080, 239.145],
  ["M9", 147.080, 246.145],
  ["M9", 139.080, 232.145],
  ["M9", 139.080, 239.145],
  ["M9", 139.080, 246.145],
  ["M9", 147.080, 272.145],
  ["M9", 147.080, 279.145],
  ["M9", 147.080, 286.145],
  ["M9", 139.080, 272.145],
  ["M9", 139.080, 279.145],
  ["M9", 139.080, 286.145],
  ["M9", 147.080, 312.145],
  ["M9", 147.080, 319.145],
  ["M9", 147.080, 326.145],
  ["M9", 139.080, 312.145],
  ["M9", 139.080, 319.145],
  ["M9", 139.080, 326.145],
  ["M9", 187.080, 32.145],
  ["M9", 187.080, 39.145],
  ["M9", 187.080, 46.145],
  ["M9", 179.080, 32.145],
  ["M9", 179.080, 39.145],
  ["M9", 179.080, 46.145],
  ["M9", 187.080, 72.145],
  ["M9", 187.080, 79.145],
  ["M9", 187.080, 86.145],
  ["M9", 179.080, 72.145],
  ["M9", 179.080, 79.145],
  ["M9", 179.080, 86.145],
  ["M9", 187.080, 112.145],
  ["M9", 187.080, 119.145],
  ["M9", 187.080, 126.145],
  ["M9", 179.080, 112.145],
  ["M9", 179.080, 119.145],
  ["M9", 179.080, 126.145],
  ["M9", 187.080, 152.145],
  ["M9", 187.080, 159.145],
  ["M9", 187.080, 166.145],
  ["M9", 179.080, 152.145],
  ["M9", 179.080, 159.145],
  ["M9", 179.080, 166.145],
  ["M9", 187.080, 192.145],
  ["M9", 187.080, 199.145],
  ["M9", 187.080, 206.145],
  ["M9", 179.080, 192.145],
  ["M9", 179.080, 199.145],
  ["M9", 179.080, 206.145],
  ["M9", 187.080, 232.145],
  ["M9", 187.080, 239.145],
  ["M9", 187.080, 246.145],
  ["M9", 179.080, 232.145],
  ["M9", 179.080, 239.145],
  ["M9", 179.080, 246.145],
  ["M9", 187.080, 272.145],
  ["M9", 187.080, 279.145],
  ["M9", 187.080, 286.145],
  ["M9", 179.080, 272.145],
  ["M9", 179.080, 279.145],
  ["M9", 179.080, 286.145],
  ["M9", 187.080, 312.145],
  ["M9", 187.080, 319.145],
  ["M9", 187.080, 326.145],
  ["M9", 179.080, 312.145],
  ["M9", 179.080, 319.145],
  ["M9", 179.080, 326.145],
  ["M9", 227.080, 32.145],
  ["M9", 227.080, 39.145],
  ["M9", 227.080, 46.145],
  ["M9", 219.080, 32.145],
  ["M9", 219.080, 39.145],
  ["M9", 219.080, 46.145],
  ["M9", 227.080, 72.145],
  ["M9", 227.080, 79.145],
  ["M9", 227.080, 86.145],
  ["M9", 219.080, 72.145],
  ["M9", 219.080, 79.145],
  ["M9", 219.080, 86.145],
  ["M9", 227.080, 112.145],
  ["M9", 227.080, 119.145],
  ["M9", 227.080, 126.145],
  ["M9", 219.080, 112.145],
  ["M9", 219.080, 119.145],
  ["M9", 219.080, 126.145],
  ["M9", 227.080, 152.145],
  ["M9", 227.080, 159.145],
  ["M9", 227.080, 166.145],
  ["M9", 219.080, 152.145],
  ["M9", 219.080, 159.145],
  ["M9", 219.080, 166.145],
  ["M9", 227.080, 192.145],
  ["M9", 227.080, 199.145],
  ["M9", 227.080, 206.145],
  ["M9", 219.080, 192.145],
  ["M9", 219.080, 199.145],
  ["M9", 219.080, 206.145],
  ["M9", 227.080, 232.145],
  ["M9", 227.080, 239.145],
  ["M9", 227.080, 246.145],
  ["M9", 219.080, 232.145],
  ["M9", 219.080, 239.145],
  ["M9", 219.080, 246.145],
  ["M9", 227.080, 272.145],
  ["M9", 227.080, 279.145],
  ["M9", 227.080, 286.145],
  ["M9", 219.080, 272.145],
  ["M9", 219.080, 279.145],
  ["M9", 219.080, 286.145],
  ["M9", 227.080, 312.145],
  ["M9", 227.080, 319.145],
  ["M9", 227.080, 326.145],
  ["M9", 219.080, 312.145],
  ["M9", 219.080, 319.145],
  ["M9", 219.080, 326.145],
  ["M9", 267.080, 32.145],
  ["M9", 267.080, 39.145],
  ["M9", 267.080, 46.145],
  ["M9", 259.080, 32.145],
  ["M9", 259.080, 39.145],
  ["M9", 259.080, 46.145],
  ["M9", 267.080, 72.145],
  ["M9", 267.080, 79.145],
  ["M9", 267.080, 86.145],
  ["M9", 259.080, 72.145],
  ["M9", 259.080, 79.145],
  ["M9", 259.080, 86.145],
  ["M9", 267.080, 112.145],
  ["M9", 267.080, 119.145],
  ["M9", 267.080, 126.145],
  ["M9", 259.080, 112.145],
  ["M9", 259.080, 119.145],
  ["M9", 259.080, 126.145],
  ["M9", 267.080, 152.145],
  ["M9", 267.080, 159.145],
  ["M9", 267.080, 166.145],
  ["M9", 259.080, 152.145],
  ["M9", 259.080, 159.145],
  ["M9", 259.080, 166.145],
  ["M9", 267.080, 192.145],
  ["M9", 267.080, 199.145],
  ["M9", 267.080, 206.145],
  ["M9", 259.080, 192.145],
  ["M9", 259.080, 199.145],
  ["M9", 259.080, 206.145],
  ["M9", 267.080, 232.145],
  ["M9", 267.080, 239.145],
  ["M9", 267.080, 246.145],
  ["M9", 259.080, 232.145],
  ["M9", 259.080, 239.145],
  ["M9", 259.080, 246.145],
  ["M9", 267.080, 272.145],
  ["M9", 267.080, 279.145],
  ["M9", 267.080, 286.145],
  ["M9", 259.080, 272.145],
  ["M9", 259.080, 279.145],
  ["M9", 259.080, 286.145],
  ["M9", 267.080, 312.145],
  ["M9", 267.080, 319.145],
  ["M9", 267.080, 326.145],
  ["M9", 259.080, 312.145],
  ["M9", 259.080, 319.145],
  ["M9", 259.080, 326.145],
  ["M9", 307.080, 32.145],
  ["M9", 307.080, 39.145],
  ["M9", 307.080, 46.145],
  ["M9", 299.080, 32.145],
  ["M9", 299.080, 39.145],
  ["M9", 299.080, 46.145],
  ["M9", 307.080, 72.145],
  ["M9", 307.080, 79.145],
  ["M9", 307.080, 86.145],
  ["M9", 299.080, 72.145],
  ["M9", 299.080, 79.145],
  ["M9", 299.080, 86.145],
  ["M9", 307.080, 112.145],
  ["M9", 307.080, 119.145],
  ["M9", 307.080, 126.145],
  ["M9", 299.080, 112.145],
  ["M9", 299.080, 119.145],
  ["M9", 299.080, 126.145],
  ["M9", 307.080, 152.145],
  ["M9", 307.080, 159.145],
  ["M9", 307.080, 166.145],
  ["M9", 299.080, 152.145],
  ["M9", 299.080, 159.145],
  ["M9", 299.080, 166.145],
  ["M9", 307.080, 192.145],
  ["M9", 307.080, 199.145],
  ["M9", 307.080, 206.145],
  ["M9", 299.080, 192.145],
  ["M9", 299.080, 199.145],
  ["M9", 299.080, 206.145],
  ["M9", 307.080, 232.145],
  ["M9", 307.080, 239.145],
  ["M9", 307.080, 246.145],
  ["M9", 299.080, 232.145],
  ["M9", 299.080, 239.145],
  ["M9", 299.080, 246.145],
  ["M9", 307.080, 272.145],
  ["M9", 307.080, 279.145],
  ["M9", 307.080, 286.145],
  ["M9", 299.080, 272.145],
  ["M9", 299.080, 279.145],
  ["M9", 299.080, 286.145],
  ["M9", 307.080, 312.145],
  ["M9", 307.080, 319.145],
  ["M9", 307.080, 326.145],
  ["M9", 299.080, 312.145],
  ["M9", 299.080, 319.145],
  ["M9", 299.080, 326.145],
  ["M9", 347.080, 32.145],
  ["M9", 347.080, 39.145],
  ["M9", 347.080, 46.145],
  ["M9", 339.080, 32.145],
  ["M9", 339.080, 39.145],
  ["M9", 339.080, 46.145],
  ["M9", 347.080, 72.145],
  ["M9", 347.080, 79.145],
  ["M9", 347.080, 86.145],
  ["M9", 339.080, 72.145],
  ["M9", 339.080, 79.145],
  ["M9", 339.080, 86.145],
  ["M9", 347.080, 112.145],
  ["M9", 347.080, 119.145],
  ["M9", 347.080, 126.145],
  ["M9", 339.080, 112.145],
  ["M9", 339.080, 119.145],
  ["M9", 339.080, 126.145],
  ["M9", 347.080, 152.145],
  ["M9", 347.080, 159.145],
  ["M9", 347.080, 166.145],
  ["M9", 339.080, 152.145],
  ["M9", 339.080, 159.145],
  ["M9", 339.080, 166.145],
  ["M9", 347.080, 192.145],
  ["M9", 347.080, 199.145],
  ["M9", 347.080, 206.145],
  ["M9", 339.080, 192.145],
  ["M9", 339.080, 199.145],
  ["M9", 339.080, 206.145],
  ["M9", 347.080, 232.145],
  ["M9", 347.080, 239.145],
  ["M9", 347.080, 246.145],
  ["M9", 339.080, 232.145],
  ["M9", 339.080, 239.145],
  ["M9", 339.080, 246.145],
  ["M9", 347.080, 272.145],
  ["M9", 347.080, 279.145],
  ["M9", 347.080, 286.145],
  ["M9", 339.080, 272.145],
  ["M9", 339.080, 279.145],
  ["M9", 339.080, 286.145],
  ["M9", 347.080, 312.145],
  ["M9", 347.080, 319.145],
  ["M9", 347.080, 326.145],
  ["M9", 339.080, 312.145],
  ["M9", 339.080, 319.145],
  ["M9", 339.080, 326.145],
  ["M9", 387.080, 32.145],
  ["M9", 387.080, 39.145],
  ["M9", 387.080, 46.145],
  ["M9", 379.080, 32.145],
  ["M9", 379.080, 39.145],
  ["M9", 379.080, 46.145],
  ["M9", 387.080, 72.145],
  ["M9", 387.080, 79.145],
  ["M9", 387.080, 86.145],
  ["M9", 379.080, 72.145],
  ["M9", 379.080, 79.145],
  ["M9", 379.080, 86.145],
  ["M9", 387.080, 112.145],
  ["M9", 387.080, 119.145],
  ["M9", 387.080, 126.145],
  ["M9", 379.080, 112.145],
  ["M9", 379.080, 119.145],
  ["M9", 379.080, 126.145],
  ["M9", 387.080, 152.145],
  ["M9", 387.080, 159.145],
  ["M9", 387.080, 166.145],
  ["M9", 379.080, 152.145],
  ["M9", 379.080, 159.145],
  ["M9", 379.080, 166.145],
  ["M9", 387.080, 192.145],
  ["M9", 387.080, 199.145],
  ["M9", 387.080, 206.145],
  ["M9", 379.080, 192.145],
  ["M9", 379.080, 199.145],
  ["M9", 379.080, 206.145],
  ["M9", 387.080, 232.145],
  ["M9", 387.080, 239.145],
  ["M9", 387.080, 246.145],
  ["M9", 379.080, 232.145],
  ["M9", 379.080, 239.145],
  ["M9", 379.080, 246.145],
  ["M9", 387.080, 272.145],
  ["M9", 387.080, 279.145],
  ["M9", 387.080, 286.145],
  ["M9", 379.080, 272.145],
  ["M9", 379.080, 279.145],
  ["M9", 379.080, 286.145],
  ["M9", 387.080, 312.145],
  ["M9", 387.080, 319.145],
  ["M9", 387.080, 326.145],
  ["M9", 379.080, 312.145],
  ["M9", 379.080, 319.145],
  ["M9", 379.080, 326.145],
  ["M9", 427.080, 32.145],
  ["M9", 427.080, 39.145],
  ["M9", 427.080, 46.145],
  ["M9", 419.080, 32.145],
  ["M9", 419.080, 39.145],
  ["M9", 419.080, 46.145],
  ["M9", 427.080, 72.145],
  ["M9", 427.080, 79.145],
  ["M9", 427.080, 86.145],
  ["M9", 419.080, 72.145],
  ["M9", 419.080, 79.145],
  ["M9", 419.080, 86.145],
  ["M9", 427.080, 112.145],
  ["M9", 427.080, 119.145],
  ["M9", 427.080, 126.145],
  ["M9", 419.080, 112.145],
  ["M9", 419.080, 119.145],
  ["M9", 419.080, 126.145],
  ["M9", 427.080, 152.145],
  ["M9", 427.080, 159.145],
  ["M9", 427.080, 166.145],
  ["M9", 419.080, 152.145],
  ["M9", 419.080, 159.145],
  ["M9", 419.080, 166.145],
  ["M9", 427.080, 192.145],
  ["M9", 427.080, 199.145],
  ["M9", 427.080, 206.145],
  ["M9", 419.080, 192.145],
  ["M9", 419.080, 199.145],
  ["M9", 419.080, 206.145],
  ["M9", 427.080, 232.145],
  ["M9", 427.080, 239.145],
  ["M9", 427.080, 246.145],
  ["M9", 419.080, 232.145],
  ["M9", 419.080, 239.145],
  ["M9", 419.080, 246.145],
  ["M9", 427.080, 272.145],
  ["M9", 427.080, 279.145],
  ["M9", 427.080, 286.145],
  ["M9", 419.080, 272.145],
  ["M9", 419.080, 279.145],
  ["M9", 419.080, 286.145],
  ["M9", 427.080, 312.145],
  ["M9", 427.080, 319.145],
  ["M9", 427.080, 326.145],
  ["M9", 419.080, 312.145],
  ["M9", 419.080, 319.145],
  ["M9", 419.080, 326.145],
  ["M9", 467.080, 32.145],
  ["M9", 467.080, 39.145],
  ["M9", 467.080, 46.145],
  ["M9", 459.080, 32.145],
  ["M9", 459.080, 39.145],
  ["M9", 459.080, 46.145],
  ["M9", 467.080, 72.145],
  ["M9", 467.080, 79.145],
  ["M9", 467.080, 86.145],
  ["M9", 459.080, 72.145],
  ["M9", 459.080, 79.145],
  ["M9", 459.080, 86.145],
  ["M9", 467.080, 112.145],
  ["M9", 467.080, 119.145],
  ["M9", 467.080, 126.145],
  ["M9", 459.080, 112.145],
  ["M9", 459.080, 119.145],
  ["M9", 459.080, 126.145],
  ["M9", 467.080, 152.145],
  ["M9", 467.080, 159.145],
  ["M9", 467.080, 166.145],
  ["M9", 459.080, 152.145],
  ["M9", 459.080, 159.145],
  ["M9", 459.080, 166.145],
  ["M9", 467.080, 192.145],
  ["M9", 467.080, 199.145],
  ["M9", 467.080, 206.145],
  ["M9", 459.080, 192.145],
  ["M9", 459.080, 199.145],
  ["M9", 459.080, 206.145],
  ["M9", 467.080, 232.145],
  ["M9", 467.080, 239.145],
  ["M9", 467.080, 246.145],
  ["M9", 459.080, 232.145],
  ["M9", 459.080, 239.145],
  ["M9", 459.080, 246.145],
  ["M9", 467.080, 272.145],
  ["M9", 467.080, 279.145],
  ["M9", 467.080, 286.145],
  ["M9", 459.080, 272.145],
  ["M9", 459.080, 279.145],
  ["M9", 459.080, 286.145],
  ["M9", 467.080, 312.145],
  ["M9", 467.080, 319.145],
  ["M9", 467.080, 326.145],
  ["M9", 459.080, 312.145],
  ["M9", 459.080, 319.145],
  ["M9", 459.080, 326.145],
  ["M9", 507.080, 32.145],
  ["M9", 507.080, 39.145],
  ["M9", 507.080, 46.145],
  ["M9", 499.080, 32.145],
  ["M9", 499.080, 39.145],
  ["M9", 499.080, 46.145],
  ["M9", 507.080, 72.145],
  ["M9", 507.080, 79.145],
  ["M9", 507.080, 86.145],
  ["M9", 499.080, 72.145],
  ["M9", 499.080, 79.145],
  ["M9", 499.080, 86.145],
  ["M9", 507.080, 112.145],
  ["M9", 507.080, 119.145],
  ["M9", 507.080, 126.145],
  ["M9", 499.080, 112.145],
  ["M9", 499.080, 119.145],
  ["M9", 499.080, 126.145],
  ["M9", 507.080, 152.145],
  ["M9", 507.080, 159.145],
  ["M9", 507.080, 166.145],
  ["M9", 499.080, 152.145],
  ["M9", 499.080, 159.145],
  ["M9", 499.080, 166.145],
  ["M9", 507.080, 192.145],
  ["M9", 507.080, 199.145],
  ["M9", 507.080, 206.145],
  ["M9", 499.080, 192.145],
  ["M9", 499.080, 199.145],
  ["M9", 499.080, 206.145],
  ["M9", 507.080, 232.145],
  ["M9", 507.080, 239.145],
  ["M9", 507.080, 246.145],
  ["M9", 499.080, 232.145],
  ["M9", 499.080, 239.145],
  ["M9", 499.080, 246.145],
  ["M9", 507.080, 272.145],
  ["M9", 507.080, 279.145],
  ["M9", 507.080, 286.145],
  ["M9", 499.080, 272.145],
  ["M9", 499.080, 279.145],
  ["M9", 499.080, 286.145],
  ["M9", 507.080, 312.145],
  ["M9", 507.080, 319.145],
  ["M9", 507.080, 326.145],
  ["M9", 499.080, 312.145],
  ["M9", 499.080, 319.145],
  ["M9", 499.080, 326.145],
  ["M9", 547.080, 32.145],
  ["M9", 547.080, 39.145],
  ["M9", 547.080, 46.145],
  ["M9", 539.080, 32.145],
  ["M9", 539.080, 39.145],
  ["M9", 539.080, 46.145],
  ["M9", 547.080, 72.145],
  ["M9", 547.080, 79.145],
  ["M9", 547.080, 86.145],
  ["M9", 539.080, 72.145],
  ["M9", 539.080, 79.145],
  ["M9", 539.080, 86.145],
  ["M9", 547.080, 112.145],
  ["M9", 547.080, 119.145],
  ["M9", 547.080, 126.145],
  ["M9", 539.080, 112.145],
  ["M9", 539.080, 119.145],
  ["M9", 539.080, 126.145],
  ["M9", 547.080, 152.145],
  ["M9", 547.080, 159.145],
  ["M9", 547.080, 166.145],
  ["M9", 539.080, 152.145],
  ["M9", 539.080, 159.145],
  ["M9", 539.080, 166.145],
  ["M9", 547.080, 192.145],
  ["M9", 547.080, 199.145],
  ["M9", 547.080, 206.145],
  ["M9", 539.080, 192.145],
  ["M9", 539.080, 199.145],
  ["M9", 539.080, 206.145],
  ["M9", 547.080, 232.145],
  ["M9", 547.080, 239.145],
  ["M9", 547.080, 246.145],
  ["M9", 539.080, 232.145],
  ["M9", 539.080, 239.145],
  ["M9", 539.080, 246.145],
  ["M9", 547.080, 272.145],
  ["M9", 547.080, 279.145],
  ["M9", 547.080, 286.145],
  ["M9", 539.080, 272.145],
  ["M9", 539.080, 279.145],
  ["M9", 539.080, 286.145],
  ["M9", 547.080, 312.145],
  ["M9", 547.080, 319.145],
  ["M9", 547.080, 326.145],
  ["M9", 539.080, 312.145],
  ["M9", 539.080, 319.145],
  ["M9", 539.080, 326.145],
]
