# Drop feed points under the bumps, written by flow/irc_top/power_sources.tcl; do not edit
[power]
sources.VDD = [
  ["M9", 47.080, 35.500],
  ["M9", 47.080, 42.500],
  ["M9", 47.080, 49.500],
  ["M9", 39.080, 35.500],
  ["M9", 39.080, 42.500],
  ["M9", 39.080, 49.500],
  ["M9", 47.080, 75.500],
  ["M9", 47.080, 82.500],
  ["M9", 47.080, 89.500],
  ["M9", 39.080, 75.500],
  ["M9", 39.080, 82.500],
  ["M9", 39.080, 89.500],
  ["M9", 47.080, 115.500],
  ["M9", 47.080, 122.500],
  ["M9", 47.080, 129.500],
  ["M9", 39.080, 115.500],
  ["M9", 39.080, 122.500],
  ["M9", 39.080, 129.500],
  ["M9", 47.080, 155.500],
  ["M9", 47.080, 162.500],
  ["M9", 47.080, 169.500],
  ["M9", 39.080, 155.500],
  ["M9", 39.080, 162.500],
  ["M9", 39.080, 169.500],
  ["M9", 47.080, 195.500],
  ["M9", 47.080, 202.500],
  ["M9", 47.080, 209.500],
  ["M9", 39.080, 195.500],
  ["M9", 39.080, 202.500],
  ["M9", 39.080, 209.500],
  ["M9", 47.080, 235.500],
  ["M9", 47.080, 242.500],
  ["M9", 47.080, 249.500],
  ["M9", 39.080, 235.500],
  ["M9", 39.080, 242.500],
  ["M9", 39.080, 249.500],
  ["M9", 47.080, 275.500],
  ["M9", 47.080, 282.500],
  ["M9", 47.080, 289.500],
  ["M9", 39.080, 275.500],
  ["M9", 39.080, 282.500],
  ["M9", 39.080, 289.500],
  ["M9", 47.080, 315.500],
  ["M9", 47.080, 322.500],
  ["M9", 47.080, 329.500],
  ["M9", 39.080, 315.500],
  ["M9", 39.080, 322.500],
  ["M9", 39.080, 329.500],
  ["M9", 47.080, 355.500],
  ["M9", 47.080, 362.500],
  ["M9", 47.080, 369.500],
  ["M9", 39.080, 355.500],
  ["M9", 39.080, 362.500],
  ["M9", 39.080, 369.500],
  ["M9", 87.080, 35.500],
  ["M9", 87.080, 42.500],
  ["M9", 87.080, 49.500],
  ["M9", 79.080, 35.500],
  ["M9", 79.080, 42.500],
  ["M9", 79.080, 49.500],
  ["M9", 87.080, 75.500],
  ["M9", 87.080, 82.500],
  ["M9", 87.080, 89.500],
  ["M9", 79.080, 75.500],
  ["M9", 79.080, 82.500],
  ["M9", 79.080, 89.500],
  ["M9", 87.080, 115.500],
  ["M9", 87.080, 122.500],
  ["M9", 87.080, 129.500],
  ["M9", 79.080, 115.500],
  ["M9", 79.080, 122.500],
  ["M9", 79.080, 129.500],
  ["M9", 87.080, 155.500],
  ["M9", 87.080, 162.500],
  ["M9", 87.080, 169.500],
  ["M9", 79.080, 155.500],
  ["M9", 79.080, 162.500],
  ["M9", 79.080, 169.500],
  ["M9", 87.080, 195.500],
  ["M9", 87.080, 202.500],
  ["M9", 87.080, 209.500],
  ["M9", 79.080, 195.500],
  ["M9", 79.080, 202.500],
  ["M9", 79.080, 209.500],
  ["M9", 87.080, 235.500],
  ["M9", 87.080, 242.500],
  ["M9", 87.080, 249.500],
  ["M9", 79.080, 235.500],
  ["M9", 79.080, 242.500],
  ["M9", 79.080, 249.500],
  ["M9", 87.080, 275.500],
  ["M9", 87.080, 282.500],
  ["M9", 87.080, 289.500],
  ["M9", 79.080, 275.500],
  ["M9", 79.080, 282.500],
  ["M9", 79.080, 289.500],
  ["M9", 87.080, 315.500],
  ["M9", 87.080, 322.500],
  ["M9", 87.080, 329.500],
  ["M9", 79.080, 315.500],
  ["M9", 79.080, 322.500],
  ["M9", 79.080, 329.500],
  ["M9", 87.080, 355.500],
  ["M9", 87.080, 362.500],
  ["M9", 87.080, 369.500],
  ["M9", 79.080, 355.500],
  ["M9", 79.080, 362.500],
  ["M9", 79.080, 369.500],
  ["M9", 127.080, 35.500],
  ["M9", 127.080, 42.500],
  ["M9", 127.080, 49.500],
  ["M9", 119.080, 35.500],
  ["M9", 119.080, 42.500],
  ["M9", 119.080, 49.500],
  ["M9", 127.080, 75.500],
  ["M9", 127.080, 82.500],
  ["M9", 127.080, 89.500],
  ["M9", 119.080, 75.500],
  ["M9", 119.080, 82.500],
  ["M9", 119.080, 89.500],
  ["M9", 127.080, 115.500],
  ["M9", 127.080, 122.500],
  ["M9", 127.080, 129.500],
  ["M9", 119.080, 115.500],
  ["M9", 119.080, 122.500],
  ["M9", 119.080, 129.500],
  ["M9", 127.080, 155.500],
  ["M9", 127.080, 162.500],
  ["M9", 127.080, 169.500],
  ["M9", 119.080, 155.500],
  ["M9", 119.080, 162.500],
  ["M9", 119.080, 169.500],
  ["M9", 127.080, 195.500],
  ["M9", 127.080, 202.500],
  ["M9", 127.080, 209.500],
  ["M9", 119.080, 195.500],
  ["M9", 119.080, 202.500],
  ["M9", 119.080, 209.500],
  ["M9", 127.080, 235.500],
  ["M9", 127.080, 242.500],
  ["M9", 127.080, 249.500],
  ["M9", 119.080, 235.500],
  ["M9", 119.080, 242.500],
  ["M9", 119.080, 249.500],
  ["M9", 127.080, 275.500],
  ["M9", 127.080, 282.500],
  ["M9", 127.080, 289.500],
  ["M9", 119.080, 275.500],
  ["M9", 119.080, 282.500],
  ["M9", 119.080, 289.500],
  ["M9", 127.080, 315.500],
  ["M9", 127.080, 322.500],
  ["M9", 127.080, 329.500],
  ["M9", 119.080, 315.500],
  ["M9", 119.080, 322.500],
  ["M9", 119.080, 329.500],
  ["M9", 127.080, 355.500],
  ["M9", 127.080, 362.500],
  ["M9", 127.080, 369.500],
  ["M9", 119.080, 355.500],
  ["M9", 119.080, 362.500],
  ["M9", 119.080, 369.500],
  ["M9", 167.080, 35.500],
  ["M9", 167.080, 42.500],
  ["M9", 167.080, 49.500],
  ["M9", 159.080, 35.500],
  ["M9", 159.080, 42.500],
  ["M9", 159.080, 49.500],
  ["M9", 167.080, 75.500],
  ["M9", 167.080, 82.500],
  ["M9", 167.080, 89.500],
  ["M9", 159.080, 75.500],
  ["M9", 159.080, 82.500],
  ["M9", 159.080, 89.500],
  ["M9", 167.080, 115.500],
  ["M9", 167.080, 122.500],
  ["M9", 167.080, 129.500],
  ["M9", 159.080, 115.500],
  ["M9", 159.080, 122.500],
  ["M9", 159.080, 129.500],
  ["M9", 167.080, 155.500],
  ["M9", 167.080, 162.500],
  ["M9", 167.080, 169.500],
  ["M9", 159.080, 155.500],
  ["M9", 159.080, 162.500],
  ["M9", 159.080, 169.500],
  ["M9", 167.080, 195.500],
  ["M9", 167.080, 202.500],
  ["M9", 167.080, 209.500],
  ["M9", 159.080, 195.500],
  ["M9", 159.080, 202.500],
  ["M9", 159.080, 209.500],
  ["M9", 167.080, 235.500],
  ["M9", 167.080, 242.500],
  ["M9", 167.080, 249.500],
  ["M9", 159.080, 235.500],
  ["M9", 159.080, 242.500],
  ["M9", 159.080, 249.500],
  ["M9", 167.080, 275.500],
  ["M9", 167.080, 282.500],
  ["M9", 167.080, 289.500],
  ["M9", 159.080, 275.500],
  ["M9", 159.080, 282.500],
  ["M9", 159.080, 289.500],
  ["M9", 167.080, 315.500],
  ["M9", 167.080, 322.500],
  ["M9", 167.080, 329.500],
  ["M9", 159.080, 315.500],
  ["M9", 159.080, 322.500],
  ["M9", 159.080, 329.500],
  ["M9", 167.080, 355.500],
  ["M9", 167.080, 362.500],
  ["M9", 167.080, 369.500],
  ["M9", 159.080, 355.500],
  ["M9", 159.080, 362.500],
  ["M9", 159.080, 369.500],
  ["M9", 207.080, 35.500],
  ["M9", 207.080, 42.500],
  ["M9", 207.080, 49.500],
  ["M9", 199.080, 35.500],
  ["M9", 199.080, 42.500],
  ["M9", 199.080, 49.500],
  ["M9", 207.080, 75.500],
  ["M9", 207.080, 82.500],
  ["M9", 207.080, 89.500],
  ["M9", 199.080, 75.500],
  ["M9", 199.080, 82.500],
  ["M9", 199.080, 89.500],
  ["M9", 207.080, 115.500],
  ["M9", 207.080, 122.500],
  ["M9", 207.080, 129.500],
  ["M9", 199.080, 115.500],
  ["M9", 199.080, 122.500],
  ["M9", 199.080, 129.500],
  ["M9", 207.080, 155.500],
  ["M9", 207.080, 162.500],
  ["M9", 207.080, 169.500],
  ["M9", 199.080, 155.500],
  ["M9", 199.080, 162.500],
  ["M9", 199.080, 169.500],
  ["M9", 207.080, 195.500],
  ["M9", 207.080, 202.500],
  ["M9", 207.080, 209.500],
  ["M9", 199.080, 195.500],
  ["M9", 199.080, 202.500],
  ["M9", 199.080, 209.500],
  ["M9", 207.080, 235.500],
  ["M9", 207.080, 242.500],
  ["M9", 207.080, 249.500],
  ["M9", 199.080, 235.500],
  ["M9", 199.080, 242.500],
  ["M9", 199.080, 249.500],
  ["M9", 207.080, 275.500],
  ["M9", 207.080, 282.500],
  ["M9", 207.080, 289.500],
  ["M9", 199.080, 275.500],
  ["M9", 199.080, 282.500],
  ["M9", 199.080, 289.500],
  ["M9", 207.080, 315.500],
  ["M9", 207.080, 322.500],
  ["M9", 207.080, 329.500],
  ["M9", 199.080, 315.500],
  ["M9", 199.080, 322.500],
  ["M9", 199.080, 329.500],
  ["M9", 207.080, 355.500],
  ["M9", 207.080, 362.500],
  ["M9", 207.080, 369.500],
  ["M9", 199.080, 355.500],
  ["M9", 199.080, 362.500],
  ["M9", 199.080, 369.500],
  ["M9", 247.080, 35.500],
  ["M9", 247.080, 42.500],
  ["M9", 247.080, 49.500],
  ["M9", 239.080, 35.500],
  ["M9", 239.080, 42.500],
  ["M9", 239.080, 49.500],
  ["M9", 247.080, 75.500],
  ["M9", 247.080, 82.500],
  ["M9", 247.080, 89.500],
  ["M9", 239.080, 75.500],
  ["M9", 239.080, 82.500],
  ["M9", 239.080, 89.500],
  ["M9", 247.080, 115.500],
  ["M9", 247.080, 122.500],
  ["M9", 247.080, 129.500],
  ["M9", 239.080, 115.500],
  ["M9", 239.080, 122.500],
  ["M9", 239.080, 129.500],
  ["M9", 247.080, 155.500],
  ["M9", 247.080, 162.500],
  ["M9", 247.080, 169.500],
  ["M9", 239.080, 155.500],
  ["M9", 239.080, 162.500],
  ["M9", 239.080, 169.500],
  ["M9", 247.080, 195.500],
  ["M9", 247.080, 202.500],
  ["M9", 247.080, 209.500],
  ["M9", 239.080, 195.500],
  ["M9", 239.080, 202.500],
  ["M9", 239.080, 209.500],
  ["M9", 247.080, 235.500],
  ["M9", 247.080, 242.500],
  ["M9", 247.080, 249.500],
  ["M9", 239.080, 235.500],
  ["M9", 239.080, 242.500],
  ["M9", 239.080, 249.500],
  ["M9", 247.080, 275.500],
  ["M9", 247.080, 282.500],
  ["M9", 247.080, 289.500],
  ["M9", 239.080, 275.500],
  ["M9", 239.080, 282.500],
  ["M9", 239.080, 289.500],
  ["M9", 247.080, 315.500],
  ["M9", 247.080, 322.500],
  ["M9", 247.080, 329.500],
  ["M9", 239.080, 315.500],
  ["M9", 239.080, 322.500],
  ["M9", 239.080, 329.500],
  ["M9", 247.080, 355.500],
  ["M9", 247.080, 362.500],
  ["M9", 247.080, 369.500],
  ["M9", 239.080, 355.500],
  ["M9", 239.080, 362.500],
  ["M9", 239.080, 369.500],
  ["M9", 287.080, 35.500],
  ["M9", 287.080, 42.500],
  ["M9", 287.080, 49.500],
  ["M9", 279.080, 35.500],
  ["M9", 279.080, 42.500],
  ["M9", 279.080, 49.500],
  ["M9", 287.080, 75.500],
  ["M9", 287.080, 82.500],
  ["M9", 287.080, 89.500],
  ["M9", 279.080, 75.500],
  ["M9", 279.080, 82.500],
  ["M9", 279.080, 89.500],
  ["M9", 287.080, 115.500],
  ["M9", 287.080, 122.500],
  ["M9", 287.080, 129.500],
  ["M9", 279.080, 115.500],
  ["M9", 279.080, 122.500],
  ["M9", 279.080, 129.500],
  ["M9", 287.080, 155.500],
  ["M9", 287.080, 162.500],
  ["M9", 287.080, 169.500],
  ["M9", 279.080, 155.500],
  ["M9", 279.080, 162.500],
  ["M9", 279.080, 169.500],
  ["M9", 287.080, 195.500],
  ["M9", 287.080, 202.500],
  ["M9", 287.080, 209.500],
  ["M9", 279.080, 195.500],
  ["M9", 279.080, 202.500],
  ["M9", 279.080, 209.500],
  ["M9", 287.080, 235.500],
  ["M9", 287.080, 242.500],
  ["M9", 287.080, 249.500],
  ["M9", 279.080, 235.500],
  ["M9", 279.080, 242.500],
  ["M9", 279.080, 249.500],
  ["M9", 287.080, 275.500],
  ["M9", 287.080, 282.500],
  ["M9", 287.080, 289.500],
  ["M9", 279.080, 275.500],
  ["M9", 279.080, 282.500],
  ["M9", 279.080, 289.500],
  ["M9", 287.080, 315.500],
  ["M9", 287.080, 322.500],
  ["M9", 287.080, 329.500],
  ["M9", 279.080, 315.500],
  ["M9", 279.080, 322.500],
  ["M9", 279.080, 329.500],
  ["M9", 287.080, 355.500],
  ["M9", 287.080, 362.500],
  ["M9", 287.080, 369.500],
  ["M9", 279.080, 355.500],
  ["M9", 279.080, 362.500],
  ["M9", 279.080, 369.500],
  ["M9", 327.080, 35.500],
  ["M9", 327.080, 42.500],
  ["M9", 327.080, 49.500],
  ["M9", 319.080, 35.500],
  ["M9", 319.080, 42.500],
  ["M9", 319.080, 49.500],
  ["M9", 327.080, 75.500],
  ["M9", 327.080, 82.500],
  ["M9", 327.080, 89.500],
  ["M9", 319.080, 75.500],
  ["M9", 319.080, 82.500],
  ["M9", 319.080, 89.500],
  ["M9", 327.080, 115.500],
  ["M9", 327.080, 122.500],
  ["M9", 327.080, 129.500],
  ["M9", 319.080, 115.500],
  ["M9", 319.080, 122.500],
  ["M9", 319.080, 129.500],
  ["M9", 327.080, 155.500],
  ["M9", 327.080, 162.500],
  ["M9", 327.080, 169.500],
  ["M9", 319.080, 155.500],
  ["M9", 319.080, 162.500],
  ["M9", 319.080, 169.500],
  ["M9", 327.080, 195.500],
  ["M9", 327.080, 202.500],
  ["M9", 327.080, 209.500],
  ["M9", 319.080, 195.500],
  ["M9", 319.080, 202.500],
  ["M9", 319.080, 209.500],
  ["M9", 327.080, 235.500],
  ["M9", 327.080, 242.500],
  ["M9", 327.080, 249.500],
  ["M9", 319.080, 235.500],
  ["M9", 319.080, 242.500],
  ["M9", 319.080, 249.500],
  ["M9", 327.080, 275.500],
  ["M9", 327.080, 282.500],
  ["M9", 327.080, 289.500],
  ["M9", 319.080, 275.500],
  ["M9", 319.080, 282.500],
  ["M9", 319.080, 289.500],
  ["M9", 327.080, 315.500],
  ["M9", 327.080, 322.500],
  ["M9", 327.080, 329.500],
  ["M9", 319.080, 315.500],
  ["M9", 319.080, 322.500],
  ["M9", 319.080, 329.500],
  ["M9", 327.080, 355.500],
  ["M9", 327.080, 362.500],
  ["M9", 327.080, 369.500],
  ["M9", 319.080, 355.500],
  ["M9", 319.080, 362.500],
  ["M9", 319.080, 369.500],
  ["M9", 367.080, 35.500],
  ["M9", 367.080, 42.500],
  ["M9", 367.080, 49.500],
  ["M9", 359.080, 35.500],
  ["M9", 359.080, 42.500],
  ["M9", 359.080, 49.500],
  ["M9", 367.080, 75.500],
  ["M9", 367.080, 82.500],
  ["M9", 367.080, 89.500],
  ["M9", 359.080, 75.500],
  ["M9", 359.080, 82.500],
  ["M9", 359.080, 89.500],
  ["M9", 367.080, 115.500],
  ["M9", 367.080, 122.500],
  ["M9", 367.080, 129.500],
  ["M9", 359.080, 115.500],
  ["M9", 359.080, 122.500],
  ["M9", 359.080, 129.500],
  ["M9", 367.080, 155.500],
  ["M9", 367.080, 162.500],
  ["M9", 367.080, 169.500],
  ["M9", 359.080, 155.500],
  ["M9", 359.080, 162.500],
  ["M9", 359.080, 169.500],
  ["M9", 367.080, 195.500],
  ["M9", 367.080, 202.500],
  ["M9", 367.080, 209.500],
  ["M9", 359.080, 195.500],
  ["M9", 359.080, 202.500],
  ["M9", 359.080, 209.500],
  ["M9", 367.080, 235.500],
  ["M9", 367.080, 242.500],
  ["M9", 367.080, 249.500],
  ["M9", 359.080, 235.500],
  ["M9", 359.080, 242.500],
  ["M9", 359.080, 249.500],
  ["M9", 367.080, 275.500],
  ["M9", 367.080, 282.500],
  ["M9", 367.080, 289.500],
  ["M9", 359.080, 275.500],
  ["M9", 359.080, 282.500],
  ["M9", 359.080, 289.500],
  ["M9", 367.080, 315.500],
  ["M9", 367.080, 322.500],
  ["M9", 367.080, 329.500],
  ["M9", 359.080, 315.500],
  ["M9", 359.080, 322.500],
  ["M9", 359.080, 329.500],
  ["M9", 367.080, 355.500],
  ["M9", 367.080, 362.500],
  ["M9", 367.080, 369.500],
  ["M9", 359.080, 355.500],
  ["M9", 359.080, 362.500],
  ["M9", 359.080, 369.500],
  ["M9", 407.080, 35.500],
  ["M9", 407.080, 42.500],
  ["M9", 407.080, 49.500],
  ["M9", 399.080, 35.500],
  ["M9", 399.080, 42.500],
  ["M9", 399.080, 49.500],
  ["M9", 407.080, 75.500],
  ["M9", 407.080, 82.500],
  ["M9", 407.080, 89.500],
  ["M9", 399.080, 75.500],
  ["M9", 399.080, 82.500],
  ["M9", 399.080, 89.500],
  ["M9", 407.080, 115.500],
  ["M9", 407.080, 122.500],
  ["M9", 407.080, 129.500],
  ["M9", 399.080, 115.500],
  ["M9", 399.080, 122.500],
  ["M9", 399.080, 129.500],
  ["M9", 407.080, 155.500],
  ["M9", 407.080, 162.500],
  ["M9", 407.080, 169.500],
  ["M9", 399.080, 155.500],
  ["M9", 399.080, 162.500],
  ["M9", 399.080, 169.500],
  ["M9", 407.080, 195.500],
  ["M9", 407.080, 202.500],
  ["M9", 407.080, 209.500],
  ["M9", 399.080, 195.500],
  ["M9", 399.080, 202.500],
  ["M9", 399.080, 209.500],
  ["M9", 407.080, 235.500],
  ["M9", 407.080, 242.500],
  ["M9", 407.080, 249.500],
  ["M9", 399.080, 235.500],
  ["M9", 399.080, 242.500],
  ["M9", 399.080, 249.500],
  ["M9", 407.080, 275.500],
  ["M9", 407.080, 282.500],
  ["M9", 407.080, 289.500],
  ["M9", 399.080, 275.500],
  ["M9", 399.080, 282.500],
  ["M9", 399.080, 289.500],
  ["M9", 407.080, 315.500],
  ["M9", 407.080, 322.500],
  ["M9", 407.080, 329.500],
  ["M9", 399.080, 315.500],
  ["M9", 399.080, 322.500],
  ["M9", 399.080, 329.500],
  ["M9", 407.080, 355.500],
  ["M9", 407.080, 362.500],
  ["M9", 407.080, 369.500],
  ["M9", 399.080, 355.500],
  ["M9", 399.080, 362.500],
  ["M9", 399.080, 369.500],
  ["M9", 447.080, 35.500],
  ["M9", 447.080, 42.500],
  ["M9", 447.080, 49.500],
  ["M9", 439.080, 35.500],
  ["M9", 439.080, 42.500],
  ["M9", 439.080, 49.500],
  ["M9", 447.080, 75.500],
  ["M9", 447.080, 82.500],
  ["M9", 447.080, 89.500],
  ["M9", 439.080, 75.500],
  ["M9", 439.080, 82.500],
  ["M9", 439.080, 89.500],
  ["M9", 447.080, 115.500],
  ["M9", 447.080, 122.500],
  ["M9", 447.080, 129.500],
  ["M9", 439.080, 115.500],
  ["M9", 439.080, 122.500],
  ["M9", 439.080, 129.500],
  ["M9", 447.080, 155.500],
  ["M9", 447.080, 162.500],
  ["M9", 447.080, 169.500],
  ["M9", 439.080, 155.500],
  ["M9", 439.080, 162.500],
  ["M9", 439.080, 169.500],
  ["M9", 447.080, 195.500],
  ["M9", 447.080, 202.500],
  ["M9", 447.080, 209.500],
  ["M9", 439.080, 195.500],
  ["M9", 439.080, 202.500],
  ["M9", 439.080, 209.500],
  ["M9", 447.080, 235.500],
  ["M9", 447.080, 242.500],
  ["M9", 447.080, 249.500],
  ["M9", 439.080, 235.500],
  ["M9", 439.080, 242.500],
  ["M9", 439.080, 249.500],
  ["M9", 447.080, 275.500],
  ["M9", 447.080, 282.500],
  ["M9", 447.080, 289.500],
  ["M9", 439.080, 275.500],
  ["M9", 439.080, 282.500],
  ["M9", 439.080, 289.500],
  ["M9", 447.080, 315.500],
  ["M9", 447.080, 322.500],
  ["M9", 447.080, 329.500],
  ["M9", 439.080, 315.500],
  ["M9", 439.080, 322.500],
  ["M9", 439.080, 329.500],
  ["M9", 447.080, 355.500],
  ["M9", 447.080, 362.500],
  ["M9", 447.080, 369.500],
  ["M9", 439.080, 355.500],
  ["M9", 439.080, 362.500],
  ["M9", 439.080, 369.500],
  ["M9", 487.080, 35.500],
  ["M9", 487.080, 42.500],
  ["M9", 487.080, 49.500],
  ["M9", 479.080, 35.500],
  ["M9", 479.080, 42.500],
  ["M9", 479.080, 49.500],
  ["M9", 487.080, 75.500],
  ["M9", 487.080, 82.500],
  ["M9", 487.080, 89.500],
  ["M9", 479.080, 75.500],
  ["M9", 479.080, 82.500],
  ["M9", 479.080, 89.500],
  ["M9", 487.080, 115.500],
  ["M9", 487.080, 122.500],
  ["M9", 487.080, 129.500],
  ["M9", 479.080, 115.500],
  ["M9", 479.080, 122.500],
  ["M9", 479.080, 129.500],
  ["M9", 487.080, 155.500],
  ["M9", 487.080, 162.500],
  ["M9", 487.080, 169.500],
  ["M9", 479.080, 155.500],
  ["M9", 479.080, 162.500],
  ["M9", 479.080, 169.500],
  ["M9", 487.080, 195.500],
  ["M9", 487.080, 202.500],
  ["M9", 487.080, 209.500],
  ["M9", 479.080, 195.500],
  ["M9", 479.080, 202.500],
  ["M9", 479.080, 209.500],
  ["M9", 487.080, 235.500],
  ["M9", 487.080, 242.500],
  ["M9", 487.080, 249.500],
  ["M9", 479.080, 235.500],
  ["M9", 479.080, 242.500],
  ["M9", 479.080, 249.500],
  ["M9", 487.080, 275.500],
  ["M9", 487.080, 282.500],
  ["M9", 487.080, 289.500],
  ["M9", 479.080, 275.500],
  ["M9", 479.080, 282.500],
  ["M9", 479.080, 289.500],
  ["M9", 487.080, 315.500],
  ["M9", 487.080, 322.500],
  ["M9", 487.080, 329.500],
  ["M9", 479.080, 315.500],
  ["M9", 479.080, 322.500],
  ["M9", 479.080, 329.500],
  ["M9", 487.080, 355.500],
  ["M9", 487.080, 362.500],
  ["M9", 487.080, 369.500],
  ["M9", 479.080, 355.500],
  ["M9", 479.080, 362.500],
  ["M9", 479.080, 369.500],
  ["M9", 527.080, 35.500],
  ["M9", 527.080, 42.500],
  ["M9", 527.080, 49.500],
  ["M9", 519.080, 35.500],
  ["M9", 519.080, 42.500],
  ["M9", 519.080, 49.500],
  ["M9", 527.080, 75.500],
  ["M9", 527.080, 82.500],
  ["M9", 527.080, 89.500],
  ["M9", 519.080, 75.500],
  ["M9", 519.080, 82.500],
  ["M9", 519.080, 89.500],
  ["M9", 527.080, 115.500],
  ["M9", 527.080, 122.500],
  ["M9", 527.080, 129.500],
  ["M9", 519.080, 115.500],
  ["M9", 519.080, 122.500],
  ["M9", 519.080, 129.500],
  ["M9", 527.080, 155.500],
  ["M9", 527.080, 162.500],
  ["M9", 527.080, 169.500],
  ["M9", 519.080, 155.500],
  ["M9", 519.080, 162.500],
  ["M9", 519.080, 169.500],
  ["M9", 527.080, 195.500],
  ["M9", 527.080, 202.500],
  ["M9", 527.080, 209.500],
  ["M9", 519.080, 195.500],
  ["M9", 519.080, 202.500],
  ["M9", 519.080, 209.500],
  ["M9", 527.080, 235.500],
  ["M9", 527.080, 242.500],
  ["M9", 527.080, 249.500],
  ["M9", 519.080, 235.500],
  ["M9", 519.080, 242.500],
  ["M9", 519.080, 249.500],
  ["M9", 527.080, 275.500],
  ["M9", 527.080, 282.500],
  ["M9", 527.080, 289.500],
  ["M9", 519.080, 275.500],
  ["M9", 519.080, 282.500],
  ["M9", 519.080, 289.500],
  ["M9", 527.080, 315.500],
  ["M9", 527.080, 322.500],
  ["M9", 527.080, 329.500],
  ["M9", 519.080, 315.500],
  ["M9", 519.080, 322.500],
  ["M9", 519.080, 329.500],
  ["M9", 527.080, 355.500],
  ["M9", 527.080, 362.500],
  ["M9", 527.080, 369.500],
  ["M9", 519.080, 355.500],
  ["M9", 519.080, 362.500],
  ["M9", 519.080, 369.500],
  ["M9", 567.080, 35.500],
  ["M9", 567.080, 42.500],
  ["M9", 567.080, 49.500],
  ["M9", 559.080, 35.500],
  ["M9", 559.080, 42.500],
  ["M9", 559.080, 49.500],
  ["M9", 567.080, 75.500],
  ["M9", 567.080, 82.500],
  ["M9", 567.080, 89.500],
  ["M9", 559.080, 75.500],
  ["M9", 559.080, 82.500],
  ["M9", 559.080, 89.500],
  ["M9", 567.080, 115.500],
  ["M9", 567.080, 122.500],
  ["M9", 567.080, 129.500],
  ["M9", 559.080, 115.500],
  ["M9", 559.080, 122.500],
  ["M9", 559.080, 129.500],
  ["M9", 567.080, 155.500],
  ["M9", 567.080, 162.500],
  ["M9", 567.080, 169.500],
  ["M9", 559.080, 155.500],
  ["M9", 559.080, 162.500],
  ["M9", 559.080, 169.500],
  ["M9", 567.080, 195.500],
  ["M9", 567.080, 202.500],
  ["M9", 567.080, 209.500],
  ["M9", 559.080, 195.500],
  ["M9", 559.080, 202.500],
  ["M9", 559.080, 209.500],
  ["M9", 567.080, 235.500],
  ["M9", 567.080, 242.500],
  ["M9", 567.080, 249.500],
  ["M9", 559.080, 235.500],
  ["M9", 559.080, 242.500],
  ["M9", 559.080, 249.500],
  ["M9", 567.080, 275.500],
  ["M9", 567.080, 282.500],
  ["M9", 567.080, 289.500],
  ["M9", 559.080, 275.500],
  ["M9", 559.080, 282.500],
  ["M9", 559.080, 289.500],
  ["M9", 567.080, 315.500],
  ["M9", 567.080, 322.500],
  ["M9", 567.080, 329.500],
  ["M9", 559.080, 315.500],
  ["M9", 559.080, 322.500],
  ["M9", 559.080, 329.500],
  ["M9", 567.080, 355.500],
  ["M9", 567.080, 362.500],
  ["M9", 567.080, 369.500],
  ["M9", 559.080, 355.500],
  ["M9", 559.080, 362.500],
  ["M9", 559.080, 369.500],
  ["M9", 607.080, 35.500],
  ["M9", 607.080, 42.500],
  ["M9", 607.080, 49.500],
  ["M9", 599.080, 35.500],
  ["M9", 599.080, 42.500],
  ["M9", 599.080, 49.500],
  ["M9", 607.080, 75.500],
  ["M9", 607.080, 82.500],
  ["M9", 607.080, 89.500],
  ["M9", 599.080, 75.500],
  ["M9", 599.080, 82.500],
  ["M9", 599.080, 89.500],
  ["M9", 607.080, 115.500],
  ["M9", 607.080, 122.500],
  ["M9", 607.080, 129.500],
  ["M9", 599.080, 115.500],
  ["M9", 599.080, 122.500],
  ["M9", 599.080, 129.500],
  ["M9", 607.080, 155.500],
  ["M9", 607.080, 162.500],
  ["M9", 607.080, 169.500],
  ["M9", 599.080, 155.500],
  ["M9", 599.080, 162.500],
  ["M9", 599.080, 169.500],
  ["M9", 607.080, 195.500],
  ["M9", 607.080, 202.500],
  ["M9", 607.080, 209.500],
  ["M9", 599.080, 195.500],
  ["M9", 599.080, 202.500],
  ["M9", 599.080, 209.500],
  ["M9", 607.080, 235.500],
  ["M9", 607.080, 242.500],
  ["M9", 607.080, 249.500],
  ["M9", 599.080, 235.500],
  ["M9", 599.080, 242.500],
  ["M9", 599.080, 249.500],
  ["M9", 607.080, 275.500],
  ["M9", 607.080, 282.500],
  ["M9", 607.080, 289.500],
  ["M9", 599.080, 275.500],
  ["M9", 599.080, 282.500],
  ["M9", 599.080, 289.500],
  ["M9", 607.080, 315.500],
  ["M9", 607.080, 322.500],
  ["M9", 607.080, 329.500],
  ["M9", 599.080, 315.500],
  ["M9", 599.080, 322.500],
  ["M9", 599.080, 329.500],
  ["M9", 607.080, 355.500],
  ["M9", 607.080, 362.500],
  ["M9", 607.080, 369.500],
  ["M9", 599.080, 355.500],
  ["M9", 599.080, 362.500],
  ["M9", 599.080, 369.500],
]
sources.VSS = [
  ["M9", 27.080, 15.500],
  ["M9", 27.080, 22.500],
  ["M9", 27.080, 29.500],
  ["M9", 19.080, 15.500],
  ["M9", 19.080, 22.500],
  ["M9", 19.080, 29.500],
  ["M9", 27.080, 55.500],
  ["M9", 27.080, 62.500],
  ["M9", 27.080, 69.500],
  ["M9", 19.080, 55.500],
  ["M9", 19.080, 62.500],
  ["M9", 19.080, 69.500],
  ["M9", 27.080, 95.500],
  ["M9", 27.080, 102.500],
  ["M9", 27.080, 109.500],
  ["M9", 19.080, 95.500],
  ["M9", 19.080, 102.500],
  ["M9", 19.080, 109.500],
  ["M9", 27.080, 135.500],
  ["M9", 27.080, 142.500],
  ["M9", 27.080, 149.500],
  ["M9", 19.080, 135.500],
  ["M9", 19.080, 142.500],
  ["M9", 19.080, 149.500],
  ["M9", 27.080, 175.500],
  ["M9", 27.080, 182.500],
  ["M9", 27.080, 189.500],
  ["M9", 19.080, 175.500],
  ["M9", 19.080, 182.500],
  ["M9", 19.080, 189.500],
  ["M9", 27.080, 215.500],
  ["M9", 27.080, 222.500],
  ["M9", 27.080, 229.500],
  ["M9", 19.080, 215.500],
  ["M9", 19.080, 222.500],
  ["M9", 19.080, 229.500],
  ["M9", 27.080, 255.500],
  ["M9", 27.080, 262.500],
  ["M9", 27.080, 269.500],
  ["M9", 19.080, 255.500],
  ["M9", 19.080, 262.500],
  ["M9", 19.080, 269.500],
  ["M9", 27.080, 295.500],
  ["M9", 27.080, 302.500],
  ["M9", 27.080, 309.500],
  ["M9", 19.080, 295.500],
  ["M9", 19.080, 302.500],
  ["M9", 19.080, 309.500],
  ["M9", 27.080, 335.500],
  ["M9", 27.080, 342.500],
  ["M9", 27.080, 349.500],
  ["M9", 19.080, 335.500],
  ["M9", 19.080, 342.500],
  ["M9", 19.080, 349.500],
  ["M9", 27.080, 375.500],
  ["M9", 27.080, 382.500],
  ["M9", 27.080, 389.500],
  ["M9", 19.080, 375.500],
  ["M9", 19.080, 382.500],
  ["M9", 19.080, 389.500],
  ["M9", 67.080, 15.500],
  ["M9", 67.080, 22.500],
  ["M9", 67.080, 29.500],
  ["M9", 59.080, 15.500],
  ["M9", 59.080, 22.500],
  ["M9", 59.080, 29.500],
  ["M9", 67.080, 55.500],
  ["M9", 67.080, 62.500],
  ["M9", 67.080, 69.500],
  ["M9", 59.080, 55.500],
  ["M9", 59.080, 62.500],
  ["M9", 59.080, 69.500],
  ["M9", 67.080, 95.500],
  ["M9", 67.080, 102.500],
  ["M9", 67.080, 109.500],
  ["M9", 59.080, 95.500],
  ["M9", 59.080, 102.500],
  ["M9", 59.080, 109.500],
  ["M9", 67.080, 135.500],
  ["M9", 67.080, 142.500],
  ["M9", 67.080, 149.500],
  ["M9", 59.080, 135.500],
  ["M9", 59.080, 142.500],
  ["M9", 59.080, 149.500],
  ["M9", 67.080, 175.500],
  ["M9", 67.080, 182.500],
  ["M9", 67.080, 189.500],
  ["M9", 59.080, 175.500],
  ["M9", 59.080, 182.500],
  ["M9", 59.080, 189.500],
  ["M9", 67.080, 215.500],
  ["M9", 67.080, 222.500],
  ["M9", 67.080, 229.500],
  ["M9", 59.080, 215.500],
  ["M9", 59.080, 222.500],
  ["M9", 59.080, 229.500],
  ["M9", 67.080, 255.500],
  ["M9", 67.080, 262.500],
  ["M9", 67.080, 269.500],
  ["M9", 59.080, 255.500],
  ["M9", 59.080, 262.500],
  ["M9", 59.080, 269.500],
  ["M9", 67.080, 295.500],
  ["M9", 67.080, 302.500],
  ["M9", 67.080, 309.500],
  ["M9", 59.080, 295.500],
  ["M9", 59.080, 302.500],
  ["M9", 59.080, 309.500],
  ["M9", 67.080, 335.500],
  ["M9", 67.080, 342.500],
  ["M9", 67.080, 349.500],
  ["M9", 59.080, 335.500],
  ["M9", 59.080, 342.500],
  ["M9", 59.080, 349.500],
  ["M9", 67.080, 375.500],
  ["M9", 67.080, 382.500],
  ["M9", 67.080, 389.500],
  ["M9", 59.080, 375.500],
  ["M9", 59.080, 382.500],
  ["M9", 59.080, 389.500],
  ["M9", 107.080, 15.500],
  ["M9", 107.080, 22.500],
  ["M9", 107.080, 29.500],
  ["M9", 99.080, 15.500],
  ["M9", 99.080, 22.500],
  ["M9", 99.080, 29.500],
  ["M9", 107.080, 55.500],
  ["M9", 107.080, 62.500],
  ["M9", 107.080, 69.500],
  ["M9", 99.080, 55.500],
  ["M9", 99.080, 62.500],
  ["M9", 99.080, 69.500],
  ["M9", 107.080, 95.500],
  ["M9", 107.080, 102.500],
  ["M9", 107.080, 109.500],
  ["M9", 99.080, 95.500],
  ["M9", 99.080, 102.500],
  ["M9", 99.080, 109.500],
  ["M9", 107.080, 135.500],
  ["M9", 107.080, 142.500],
  ["M9", 107.080, 149.500],
  ["M9", 99.080, 135.500],
  ["M9", 99.080, 142.500],
  ["M9", 99.080, 149.500],
  ["M9", 107.080, 175.500],
  ["M9", 107.080, 182.500],
  ["M9", 107.080, 189.500],
  ["M9", 99.080, 175.500],
  ["M9", 99.080, 182.500],
  ["M9", 99.080, 189.500],
  ["M9", 107.080, 215.500],
  ["M9", 107.080, 222.500],
  ["M9", 107.080, 229.500],
  ["M9", 99.080, 215.500],
  ["M9", 99.080, 222.500],
  ["M9", 99.080, 229.500],
  ["M9", 107.080, 255.500],
  ["M9", 107.080, 262.500],
  ["M9", 107.080, 269.500],
  ["M9", 99.080, 255.500],
  ["M9", 99.080, 262.500],
  ["M9", 99.080, 269.500],
  ["M9", 107.080, 295.500],
  ["M9", 107.080, 302.500],
  ["M9", 107.080, 309.500],
  ["M9", 99.080, 295.500],
  ["M9", 99.080, 302.500],
  ["M9", 99.080, 309.500],
  ["M9", 107.080, 335.500],
  ["M9", 107.080, 342.500],
  ["M9", 107.080, 349.500],
  ["M9", 99.080, 335.500],
  ["M9", 99.080, 342.500],
  ["M9", 99.080, 349.500],
  ["M9", 107.080, 375.500],
  ["M9", 107.080, 382.500],
  ["M9", 107.080, 389.500],
  ["M9", 99.080, 375.500],
  ["M9", 99.080, 382.500],
  ["M9", 99.080, 389.500],
  ["M9", 147.080, 15.500],
  ["M9", 147.080, 22.500],
  ["M9", 147.080, 29.500],
  ["M9", 139.080, 15.500],
  ["M9", 139.080, 22.500],
  ["M9", 139.080, 29.500],
  ["M9", 147.080, 55.500],
  ["M9", 147.080, 62.500],
  ["M9", 147.080, 69.500],
  ["M9", 139.080, 55.500],
  ["M9", 139.080, 62.500],
  ["M9", 139.080, 69.500],
  ["M9", 147.080, 95.500],
  ["M9", 147.080, 102.500],
  ["M9", 147.080, 109.500],
  ["M9", 139.080, 95.500],
  ["M9", 139.080, 102.500],
  ["M9", 139.080, 109.500],
  ["M9", 147.080, 135.500],
  ["M9", 147.080, 142.500],
  ["M9", 147.080, 149.500],
  ["M9", 139.080, 135.500],
  ["M9", 139.080, 142.500],
  ["M9", 139.080, 149.500],
  ["M9", 147.080, 175.500],
  ["M9", 147.080, 182.500],
  ["M9", 147.080, 189.500],
  ["M9", 139.080, 175.500],
  ["M9", 139.080, 182.500],
  ["M9", 139.080, 189.500],
  ["M9", 147.080, 215.500],
  ["M9", 147.080, 222.500],
  ["M9", 147.080, 229.500],
  ["M9", 139.080, 215.500],
  ["M9", 139.080, 222.500],
  ["M9", 139.080, 229.500],
  ["M9", 147.080, 255.500],
  ["M9", 147.080, 262.500],
  ["M9", 147.080, 269.500],
  ["M9", 139.080, 255.500],
  ["M9", 139.080, 262.500],
  ["M9", 139.080, 269.500],
  ["M9", 147.080, 295.500],
  ["M9", 147.080, 302.500],
  ["M9", 147.080, 309.500],
  ["M9", 139.080, 295.500],
  ["M9", 139.080, 302.500],
  ["M9", 139.080, 309.500],
  ["M9", 147.080, 335.500],
  ["M9", 147.080, 342.500],
  ["M9", 147.080, 349.500],
  ["M9", 139.080, 335.500],
  ["M9", 139.080, 342.500],
  ["M9", 139.080, 349.500],
  ["M9", 147.080, 375.500],
  ["M9", 147.080, 382.500],
  ["M9", 147.080, 389.500],
  ["M9", 139.080, 375.500],
  ["M9", 139.080, 382.500],
  ["M9", 139.080, 389.500],
  ["M9", 187.080, 15.500],
  ["M9", 187.080, 22.500],
  ["M9", 187.080, 29.500],
  ["M9", 179.080, 15.500],
  ["M9", 179.080, 22.500],
  ["M9", 179.080, 29.500],
  ["M9", 187.080, 55.500],
  ["M9", 187.080, 62.500],
  ["M9", 187.080, 69.500],
  ["M9", 179.080, 55.500],
  ["M9", 179.080, 62.500],
  ["M9", 179.080, 69.500],
  ["M9", 187.080, 95.500],
  ["M9", 187.080, 102.500],
  ["M9", 187.080, 109.500],
  ["M9", 179.080, 95.500],
  ["M9", 179.080, 102.500],
  ["M9", 179.080, 109.500],
  ["M9", 187.080, 135.500],
  ["M9", 187.080, 142.500],
  ["M9", 187.080, 149.500],
  ["M9", 179.080, 135.500],
  ["M9", 179.080, 142.500],
  ["M9", 179.080, 149.500],
  ["M9", 187.080, 175.500],
  ["M9", 187.080, 182.500],
  ["M9", 187.080, 189.500],
  ["M9", 179.080, 175.500],
  ["M9", 179.080, 182.500],
  ["M9", 179.080, 189.500],
  ["M9", 187.080, 215.500],
  ["M9", 187.080, 222.500],
  ["M9", 187.080, 229.500],
  ["M9", 179.080, 215.500],
  ["M9", 179.080, 222.500],
  ["M9", 179.080, 229.500],
  ["M9", 187.080, 255.500],
  ["M9", 187.080, 262.500],
  ["M9", 187.080, 269.500],
  ["M9", 179.080, 255.500],
  ["M9", 179.080, 262.500],
  ["M9", 179.080, 269.500],
  ["M9", 187.080, 295.500],
  ["M9", 187.080, 302.500],
  ["M9", 187.080, 309.500],
  ["M9", 179.080, 295.500],
  ["M9", 179.080, 302.500],
  ["M9", 179.080, 309.500],
  ["M9", 187.080, 335.500],
  ["M9", 187.080, 342.500],
  ["M9", 187.080, 349.500],
  ["M9", 179.080, 335.500],
  ["M9", 179.080, 342.500],
  ["M9", 179.080, 349.500],
  ["M9", 187.080, 375.500],
  ["M9", 187.080, 382.500],
  ["M9", 187.080, 389.500],
  ["M9", 179.080, 375.500],
  ["M9", 179.080, 382.500],
  ["M9", 179.080, 389.500],
  ["M9", 227.080, 15.500],
  ["M9", 227.080, 22.500],
  ["M9", 227.080, 29.500],
  ["M9", 219.080, 15.500],
  ["M9", 219.080, 22.500],
  ["M9", 219.080, 29.500],
  ["M9", 227.080, 55.500],
  ["M9", 227.080, 62.500],
  ["M9", 227.080, 69.500],
  ["M9", 219.080, 55.500],
  ["M9", 219.080, 62.500],
  ["M9", 219.080, 69.500],
  ["M9", 227.080, 95.500],
  ["M9", 227.080, 102.500],
  ["M9", 227.080, 109.500],
  ["M9", 219.080, 95.500],
  ["M9", 219.080, 102.500],
  ["M9", 219.080, 109.500],
  ["M9", 227.080, 135.500],
  ["M9", 227.080, 142.500],
  ["M9", 227.080, 149.500],
  ["M9", 219.080, 135.500],
  ["M9", 219.080, 142.500],
  ["M9", 219.080, 149.500],
  ["M9", 227.080, 175.500],
  ["M9", 227.080, 182.500],
  ["M9", 227.080, 189.500],
  ["M9", 219.080, 175.500],
  ["M9", 219.080, 182.500],
  ["M9", 219.080, 189.500],
  ["M9", 227.080, 215.500],
  ["M9", 227.080, 222.500],
  ["M9", 227.080, 229.500],
  ["M9", 219.080, 215.500],
  ["M9", 219.080, 222.500],
  ["M9", 219.080, 229.500],
  ["M9", 227.080, 255.500],
  ["M9", 227.080, 262.500],
  ["M9", 227.080, 269.500],
  ["M9", 219.080, 255.500],
  ["M9", 219.080, 262.500],
  ["M9", 219.080, 269.500],
  ["M9", 227.080, 295.500],
  ["M9", 227.080, 302.500],
  ["M9", 227.080, 309.500],
  ["M9", 219.080, 295.500],
  ["M9", 219.080, 302.500],
  ["M9", 219.080, 309.500],
  ["M9", 227.080, 335.500],
  ["M9", 227.080, 342.500],
  ["M9", 227.080, 349.500],
  ["M9", 219.080, 335.500],
  ["M9", 219.080, 342.500],
  ["M9", 219.080, 349.500],
  ["M9", 227.080, 375.500],
  ["M9", 227.080, 382.500],
  ["M9", 227.080, 389.500],
  ["M9", 219.080, 375.500],
  ["M9", 219.080, 382.500],
  ["M9", 219.080, 389.500],
  ["M9", 267.080, 15.500],
  ["M9", 267.080, 22.500],
  ["M9", 267.080, 29.500],
  ["M9", 259.080, 15.500],
  ["M9", 259.080, 22.500],
  ["M9", 259.080, 29.500],
  ["M9", 267.080, 55.500],
  ["M9", 267.080, 62.500],
  ["M9", 267.080, 69.500],
  ["M9", 259.080, 55.500],
  ["M9", 259.080, 62.500],
  ["M9", 259.080, 69.500],
  ["M9", 267.080, 95.500],
  ["M9", 267.080, 102.500],
  ["M9", 267.080, 109.500],
  ["M9", 259.080, 95.500],
  ["M9", 259.080, 102.500],
  ["M9", 259.080, 109.500],
  ["M9", 267.080, 135.500],
  ["M9", 267.080, 142.500],
  ["M9", 267.080, 149.500],
  ["M9", 259.080, 135.500],
  ["M9", 259.080, 142.500],
  ["M9", 259.080, 149.500],
  ["M9", 267.080, 175.500],
  ["M9", 267.080, 182.500],
  ["M9", 267.080, 189.500],
  ["M9", 259.080, 175.500],
  ["M9", 259.080, 182.500],
  ["M9", 259.080, 189.500],
  ["M9", 267.080, 215.500],
  ["M9", 267.080, 222.500],
  ["M9", 267.080, 229.500],
  ["M9", 259.080, 215.500],
  ["M9", 259.080, 222.500],
  ["M9", 259.080, 229.500],
  ["M9", 267.080, 255.500],
  ["M9", 267.080, 262.500],
  ["M9", 267.080, 269.500],
  ["M9", 259.080, 255.500],
  ["M9", 259.080, 262.500],
  ["M9", 259.080, 269.500],
  ["M9", 267.080, 295.500],
  ["M9", 267.080, 302.500],
  ["M9", 267.080, 309.500],
  ["M9", 259.080, 295.500],
  ["M9", 259.080, 302.500],
  ["M9", 259.080, 309.500],
  ["M9", 267.080, 335.500],
  ["M9", 267.080, 342.500],
  ["M9", 267.080, 349.500],
  ["M9", 259.080, 335.500],
  ["M9", 259.080, 342.500],
  ["M9", 259.080, 349.500],
  ["M9", 267.080, 375.500],
  ["M9", 267.080, 382.500],
  ["M9", 267.080, 389.500],
  ["M9", 259.080, 375.500],
  ["M9", 259.080, 382.500],
  ["M9", 259.080, 389.500],
  ["M9", 307.080, 15.500],
  ["M9", 307.080, 22.500],
  ["M9", 307.080, 29.500],
  ["M9", 299.080, 15.500],
  ["M9", 299.080, 22.500],
  ["M9", 299.080, 29.500],
  ["M9", 307.080, 55.500],
  ["M9", 307.080, 62.500],
  ["M9", 307.080, 69.500],
  ["M9", 299.080, 55.500],
  ["M9", 299.080, 62.500],
  ["M9", 299.080, 69.500],
  ["M9", 307.080, 95.500],
  ["M9", 307.080, 102.500],
  ["M9", 307.080, 109.500],
  ["M9", 299.080, 95.500],
  ["M9", 299.080, 102.500],
  ["M9", 299.080, 109.500],
  ["M9", 307.080, 135.500],
  ["M9", 307.080, 142.500],
  ["M9", 307.080, 149.500],
  ["M9", 299.080, 135.500],
  ["M9", 299.080, 142.500],
  ["M9", 299.080, 149.500],
  ["M9", 307.080, 175.500],
  ["M9", 307.080, 182.500],
  ["M9", 307.080, 189.500],
  ["M9", 299.080, 175.500],
  ["M9", 299.080, 182.500],
  ["M9", 299.080, 189.500],
  ["M9", 307.080, 215.500],
  ["M9", 307.080, 222.500],
  ["M9", 307.080, 229.500],
  ["M9", 299.080, 215.500],
  ["M9", 299.080, 222.500],
  ["M9", 299.080, 229.500],
  ["M9", 307.080, 255.500],
  ["M9", 307.080, 262.500],
  ["M9", 307.080, 269.500],
  ["M9", 299.080, 255.500],
  ["M9", 299.080, 262.500],
  ["M9", 299.080, 269.500],
  ["M9", 307.080, 295.500],
  ["M9", 307.080, 302.500],
  ["M9", 307.080, 309.500],
  ["M9", 299.080, 295.500],
  ["M9", 299.080, 302.500],
  ["M9", 299.080, 309.500],
  ["M9", 307.080, 335.500],
  ["M9", 307.080, 342.500],
  ["M9", 307.080, 349.500],
  ["M9", 299.080, 335.500],
  ["M9", 299.080, 342.500],
  ["M9", 299.080, 349.500],
  ["M9", 307.080, 375.500],
  ["M9", 307.080, 382.500],
  ["M9", 307.080, 389.500],
  ["M9", 299.080, 375.500],
  ["M9", 299.080, 382.500],
  ["M9", 299.080, 389.500],
  ["M9", 347.080, 15.500],
  ["M9", 347.080, 22.500],
  ["M9", 347.080, 29.500],
  ["M9", 339.080, 15.500],
  ["M9", 339.080, 22.500],
  ["M9", 339.080, 29.500],
  ["M9", 347.080, 55.500],
  ["M9", 347.080, 62.500],
  ["M9", 347.080, 69.500],
  ["M9", 339.080, 55.500],
  ["M9", 339.080, 62.500],
  ["M9", 339.080, 69.500],
  ["M9", 347.080, 95.500],
  ["M9", 347.080, 102.500],
  ["M9", 347.080, 109.500],
  ["M9", 339.080, 95.500],
  ["M9", 339.080, 102.500],
  ["M9", 339.080, 109.500],
  ["M9", 347.080, 135.500],
  ["M9", 347.080, 142.500],
  ["M9", 347.080, 149.500],
  ["M9", 339.080, 135.500],
  ["M9", 339.080, 142.500],
  ["M9", 339.080, 149.500],
  ["M9", 347.080, 175.500],
  ["M9", 347.080, 182.500],
  ["M9", 347.080, 189.500],
  ["M9", 339.080, 175.500],
  ["M9", 339.080, 182.500],
  ["M9", 339.080, 189.500],
  ["M9", 347.080, 215.500],
  ["M9", 347.080, 222.500],
  ["M9", 347.080, 229.500],
  ["M9", 339.080, 215.500],
  ["M9", 339.080, 222.500],
  ["M9", 339.080, 229.500],
  ["M9", 347.080, 255.500],
  ["M9", 347.080, 262.500],
  ["M9", 347.080, 269.500],
  ["M9", 339.080, 255.500],
  ["M9", 339.080, 262.500],
  ["M9", 339.080, 269.500],
  ["M9", 347.080, 295.500],
  ["M9", 347.080, 302.500],
  ["M9", 347.080, 309.500],
  ["M9", 339.080, 295.500],
  ["M9", 339.080, 302.500],
  ["M9", 339.080, 309.500],
  ["M9", 347.080, 335.500],
  ["M9", 347.080, 342.500],
  ["M9", 347.080, 349.500],
  ["M9", 339.080, 335.500],
  ["M9", 339.080, 342.500],
  ["M9", 339.080, 349.500],
  ["M9", 347.080, 375.500],
  ["M9", 347.080, 382.500],
  ["M9", 347.080, 389.500],
  ["M9", 339.080, 375.500],
  ["M9", 339.080, 382.500],
  ["M9", 339.080, 389.500],
  ["M9", 387.080, 15.500],
  ["M9", 387.080, 22.500],
  ["M9", 387.080, 29.500],
  ["M9", 379.080, 15.500],
  ["M9", 379.080, 22.500],
  ["M9", 379.080, 29.500],
  ["M9", 387.080, 55.500],
  ["M9", 387.080, 62.500],
  ["M9", 387.080, 69.500],
  ["M9", 379.080, 55.500],
  ["M9", 379.080, 62.500],
  ["M9", 379.080, 69.500],
  ["M9", 387.080, 95.500],
  ["M9", 387.080, 102.500],
  ["M9", 387.080, 109.500],
  ["M9", 379.080, 95.500],
  ["M9", 379.080, 102.500],
  ["M9", 379.080, 109.500],
  ["M9", 387.080, 135.500],
  ["M9", 387.080, 142.500],
  ["M9", 387.080, 149.500],
  ["M9", 379.080, 135.500],
  ["M9", 379.080, 142.500],
  ["M9", 379.080, 149.500],
  ["M9", 387.080, 175.500],
  ["M9", 387.080, 182.500],
  ["M9", 387.080, 189.500],
  ["M9", 379.080, 175.500],
  ["M9", 379.080, 182.500],
  ["M9", 379.080, 189.500],
  ["M9", 387.080, 215.500],
  ["M9", 387.080, 222.500],
  ["M9", 387.080, 229.500],
  ["M9", 379.080, 215.500],
  ["M9", 379.080, 222.500],
  ["M9", 379.080, 229.500],
  ["M9", 387.080, 255.500],
  ["M9", 387.080, 262.500],
  ["M9", 387.080, 269.500],
  ["M9", 379.080, 255.500],
  ["M9", 379.080, 262.500],
  ["M9", 379.080, 269.500],
  ["M9", 387.080, 295.500],
  ["M9", 387.080, 302.500],
  ["M9", 387.080, 309.500],
  ["M9", 379.080, 295.500],
  ["M9", 379.080, 302.500],
  ["M9", 379.080, 309.500],
  ["M9", 387.080, 335.500],
  ["M9", 387.080, 342.500],
  ["M9", 387.080, 349.500],
  ["M9", 379.080, 335.500],
  ["M9", 379.080, 342.500],
  ["M9", 379.080, 349.500],
  ["M9", 387.080, 375.500],
  ["M9", 387.080, 382.500],
  ["M9", 387.080, 389.500],
  ["M9", 379.080, 375.500],
  ["M9", 379.080, 382.500],
  ["M9", 379.080, 389.500],
  ["M9", 427.080, 15.500],
  ["M9", 427.080, 22.500],
  ["M9", 427.080, 29.500],
  ["M9", 419.080, 15.500],
  ["M9", 419.080, 22.500],
  ["M9", 419.080, 29.500],
  ["M9", 427.080, 55.500],
  ["M9", 427.080, 62.500],
  ["M9", 427.080, 69.500],
  ["M9", 419.080, 55.500],
  ["M9", 419.080, 62.500],
  ["M9", 419.080, 69.500],
  ["M9", 427.080, 95.500],
  ["M9", 427.080, 102.500],
  ["M9", 427.080, 109.500],
  ["M9", 419.080, 95.500],
  ["M9", 419.080, 102.500],
  ["M9", 419.080, 109.500],
  ["M9", 427.080, 135.500],
  ["M9", 427.080, 142.500],
  ["M9", 427.080, 149.500],
  ["M9", 419.080, 135.500],
  ["M9", 419.080, 142.500],
  ["M9", 419.080, 149.500],
  ["M9", 427.080, 175.500],
  ["M9", 427.080, 182.500],
  ["M9", 427.080, 189.500],
  ["M9", 419.080, 175.500],
  ["M9", 419.080, 182.500],
  ["M9", 419.080, 189.500],
  ["M9", 427.080, 215.500],
  ["M9", 427.080, 222.500],
  ["M9", 427.080, 229.500],
  ["M9", 419.080, 215.500],
  ["M9", 419.080, 222.500],
  ["M9", 419.080, 229.500],
  ["M9", 427.080, 255.500],
  ["M9", 427.080, 262.500],
  ["M9", 427.080, 269.500],
  ["M9", 419.080, 255.500],
  ["M9", 419.080, 262.500],
  ["M9", 419.080, 269.500],
  ["M9", 427.080, 295.500],
  ["M9", 427.080, 302.500],
  ["M9", 427.080, 309.500],
  ["M9", 419.080, 295.500],
  ["M9", 419.080, 302.500],
  ["M9", 419.080, 309.500],
  ["M9", 427.080, 335.500],
  ["M9", 427.080, 342.500],
  ["M9", 427.080, 349.500],
  ["M9", 419.080, 335.500],
  ["M9", 419.080, 342.500],
  ["M9", 419.080, 349.500],
  ["M9", 427.080, 375.500],
  ["M9", 427.080, 382.500],
  ["M9", 427.080, 389.500],
  ["M9", 419.080, 375.500],
  ["M9", 419.080, 382.500],
  ["M9", 419.080, 389.500],
  ["M9", 467.080, 15.500],
  ["M9", 467.080, 22.500],
  ["M9", 467.080, 29.500],
  ["M9", 459.080, 15.500],
  ["M9", 459.080, 22.500],
  ["M9", 459.080, 29.500],
  ["M9", 467.080, 55.500],
  ["M9", 467.080, 62.500],
  ["M9", 467.080, 69.500],
  ["M9", 459.080, 55.500],
  ["M9", 459.080, 62.500],
  ["M9", 459.080, 69.500],
  ["M9", 467.080, 95.500],
  ["M9", 467.080, 102.500],
  ["M9", 467.080, 109.500],
  ["M9", 459.080, 95.500],
  ["M9", 459.080, 102.500],
  ["M9", 459.080, 109.500],
  ["M9", 467.080, 135.500],
  ["M9", 467.080, 142.500],
  ["M9", 467.080, 149.500],
  ["M9", 459.080, 135.500],
  ["M9", 459.080, 142.500],
  ["M9", 459.080, 149.500],
  ["M9", 467.080, 175.500],
  ["M9", 467.080, 182.500],
  ["M9", 467.080, 189.500],
  ["M9", 459.080, 175.500],
  ["M9", 459.080, 182.500],
  ["M9", 459.080, 189.500],
  ["M9", 467.080, 215.500],
  ["M9", 467.080, 222.500],
  ["M9", 467.080, 229.500],
  ["M9", 459.080, 215.500],
  ["M9", 459.080, 222.500],
  ["M9", 459.080, 229.500],
  ["M9", 467.080, 255.500],
  ["M9", 467.080, 262.500],
  ["M9", 467.080, 269.500],
  ["M9", 459.080, 255.500],
  ["M9", 459.080, 262.500],
  ["M9", 459.080, 269.500],
  ["M9", 467.080, 295.500],
  ["M9", 467.080, 302.500],
  ["M9", 467.080, 309.500],
  ["M9", 459.080, 295.500],
  ["M9", 459.080, 302.500],
  ["M9", 459.080, 309.500],
  ["M9", 467.080, 335.500],
  ["M9", 467.080, 342.500],
  ["M9", 467.080, 349.500],
  ["M9", 459.080, 335.500],
  ["M9", 459.080, 342.500],
  ["M9", 459.080, 349.500],
  ["M9", 467.080, 375.500],
  ["M9", 467.080, 382.500],
  ["M9", 467.080, 389.500],
  ["M9", 459.080, 375.500],
  ["M9", 459.080, 382.500],
  ["M9", 459.080, 389.500],
  ["M9", 507.080, 15.500],
  ["M9", 507.080, 22.500],
  ["M9", 507.080, 29.500],
  ["M9", 499.080, 15.500],
  ["M9", 499.080, 22.500],
  ["M9", 499.080, 29.500],
  ["M9", 507.080, 55.500],
  ["M9", 507.080, 62.500],
  ["M9", 507.080, 69.500],
  ["M9", 499.080, 55.500],
  ["M9", 499.080, 62.500],
  ["M9", 499.080, 69.500],
  ["M9", 507.080, 95.500],
  ["M9", 507.080, 102.500],
  ["M9", 507.080, 109.500],
  ["M9", 499.080, 95.500],
  ["M9", 499.080, 102.500],
  ["M9", 499.080, 109.500],
  ["M9", 507.080, 135.500],
  ["M9", 507.080, 142.500],
  ["M9", 507.080, 149.500],
  ["M9", 499.080, 135.500],
  ["M9", 499.080, 142.500],
  ["M9", 499.080, 149.500],
  ["M9", 507.080, 175.500],
  ["M9", 507.080, 182.500],
  ["M9", 507.080, 189.500],
  ["M9", 499.080, 175.500],
  ["M9", 499.080, 182.500],
  ["M9", 499.080, 189.500],
  ["M9", 507.080, 215.500],
  ["M9", 507.080, 222.500],
  ["M9", 507.080, 229.500],
  ["M9", 499.080, 215.500],
  ["M9", 499.080, 222.500],
  ["M9", 499.080, 229.500],
  ["M9", 507.080, 255.500],
  ["M9", 507.080, 262.500],
  ["M9", 507.080, 269.500],
  ["M9", 499.080, 255.500],
  ["M9", 499.080, 262.500],
  ["M9", 499.080, 269.500],
  ["M9", 507.080, 295.500],
  ["M9", 507.080, 302.500],
  ["M9", 507.080, 309.500],
  ["M9", 499.080, 295.500],
  ["M9", 499.080, 302.500],
  ["M9", 499.080, 309.500],
  ["M9", 507.080, 335.500],
  ["M9", 507.080, 342.500],
  ["M9", 507.080, 349.500],
  ["M9", 499.080, 335.500],
  ["M9", 499.080, 342.500],
  ["M9", 499.080, 349.500],
  ["M9", 507.080, 375.500],
  ["M9", 507.080, 382.500],
  ["M9", 507.080, 389.500],
  ["M9", 499.080, 375.500],
  ["M9", 499.080, 382.500],
  ["M9", 499.080, 389.500],
  ["M9", 547.080, 15.500],
  ["M9", 547.080, 22.500],
  ["M9", 547.080, 29.500],
  ["M9", 539.080, 15.500],
  ["M9", 539.080, 22.500],
  ["M9", 539.080, 29.500],
  ["M9", 547.080, 55.500],
  ["M9", 547.080, 62.500],
  ["M9", 547.080, 69.500],
  ["M9", 539.080, 55.500],
  ["M9", 539.080, 62.500],
  ["M9", 539.080, 69.500],
  ["M9", 547.080, 95.500],
  ["M9", 547.080, 102.500],
  ["M9", 547.080, 109.500],
  ["M9", 539.080, 95.500],
  ["M9", 539.080, 102.500],
  ["M9", 539.080, 109.500],
  ["M9", 547.080, 135.500],
  ["M9", 547.080, 142.500],
  ["M9", 547.080, 149.500],
  ["M9", 539.080, 135.500],
  ["M9", 539.080, 142.500],
  ["M9", 539.080, 149.500],
  ["M9", 547.080, 175.500],
  ["M9", 547.080, 182.500],
  ["M9", 547.080, 189.500],
  ["M9", 539.080, 175.500],
  ["M9", 539.080, 182.500],
  ["M9", 539.080, 189.500],
  ["M9", 547.080, 215.500],
  ["M9", 547.080, 222.500],
  ["M9", 547.080, 229.500],
  ["M9", 539.080, 215.500],
  ["M9", 539.080, 222.500],
  ["M9", 539.080, 229.500],
  ["M9", 547.080, 255.500],
  ["M9", 547.080, 262.500],
  ["M9", 547.080, 269.500],
  ["M9", 539.080, 255.500],
  ["M9", 539.080, 262.500],
  ["M9", 539.080, 269.500],
  ["M9", 547.080, 295.500],
  ["M9", 547.080, 302.500],
  ["M9", 547.080, 309.500],
  ["M9", 539.080, 295.500],
  ["M9", 539.080, 302.500],
  ["M9", 539.080, 309.500],
  ["M9", 547.080, 335.500],
  ["M9", 547.080, 342.500],
  ["M9", 547.080, 349.500],
  ["M9", 539.080, 335.500],
  ["M9", 539.080, 342.500],
  ["M9", 539.080, 349.500],
  ["M9", 547.080, 375.500],
  ["M9", 547.080, 382.500],
  ["M9", 547.080, 389.500],
  ["M9", 539.080, 375.500],
  ["M9", 539.080, 382.500],
  ["M9", 539.080, 389.500],
  ["M9", 587.080, 15.500],
  ["M9", 587.080, 22.500],
  ["M9", 587.080, 29.500],
  ["M9", 579.080, 15.500],
  ["M9", 579.080, 22.500],
  ["M9", 579.080, 29.500],
  ["M9", 587.080, 55.500],
  ["M9", 587.080, 62.500],
  ["M9", 587.080, 69.500],
  ["M9", 579.080, 55.500],
  ["M9", 579.080, 62.500],
  ["M9", 579.080, 69.500],
  ["M9", 587.080, 95.500],
  ["M9", 587.080, 102.500],
  ["M9", 587.080, 109.500],
  ["M9", 579.080, 95.500],
  ["M9", 579.080, 102.500],
  ["M9", 579.080, 109.500],
  ["M9", 587.080, 135.500],
  ["M9", 587.080, 142.500],
  ["M9", 587.080, 149.500],
  ["M9", 579.080, 135.500],
  ["M9", 579.080, 142.500],
  ["M9", 579.080, 149.500],
  ["M9", 587.080, 175.500],
  ["M9", 587.080, 182.500],
  ["M9", 587.080, 189.500],
  ["M9", 579.080, 175.500],
  ["M9", 579.080, 182.500],
  ["M9", 579.080, 189.500],
  ["M9", 587.080, 215.500],
  ["M9", 587.080, 222.500],
  ["M9", 587.080, 229.500],
  ["M9", 579.080, 215.500],
  ["M9", 579.080, 222.500],
  ["M9", 579.080, 229.500],
  ["M9", 587.080, 255.500],
  ["M9", 587.080, 262.500],
  ["M9", 587.080, 269.500],
  ["M9", 579.080, 255.500],
  ["M9", 579.080, 262.500],
  ["M9", 579.080, 269.500],
  ["M9", 587.080, 295.500],
  ["M9", 587.080, 302.500],
  ["M9", 587.080, 309.500],
  ["M9", 579.080, 295.500],
  ["M9", 579.080, 302.500],
  ["M9", 579.080, 309.500],
  ["M9", 587.080, 335.500],
  ["M9", 587.080, 342.500],
  ["M9", 587.080, 349.500],
  ["M9", 579.080, 335.500],
  ["M9", 579.080, 342.500],
  ["M9", 579.080, 349.500],
  ["M9", 587.080, 375.500],
  ["M9", 587.080, 382.500],
  ["M9", 587.080, 389.500],
  ["M9", 579.080, 375.500],
  ["M9", 579.080, 382.500],
  ["M9", 579.080, 389.500],
  ["M9", 627.080, 15.500],
  ["M9", 627.080, 22.500],
  ["M9", 627.080, 29.500],
  ["M9", 619.080, 15.500],
  ["M9", 619.080, 22.500],
  ["M9", 619.080, 29.500],
  ["M9", 627.080, 55.500],
  ["M9", 627.080, 62.500],
  ["M9", 627.080, 69.500],
  ["M9", 619.080, 55.500],
  ["M9", 619.080, 62.500],
  ["M9", 619.080, 69.500],
  ["M9", 627.080, 95.500],
  ["M9", 627.080, 102.500],
  ["M9", 627.080, 109.500],
  ["M9", 619.080, 95.500],
  ["M9", 619.080, 102.500],
  ["M9", 619.080, 109.500],
  ["M9", 627.080, 135.500],
  ["M9", 627.080, 142.500],
  ["M9", 627.080, 149.500],
  ["M9", 619.080, 135.500],
  ["M9", 619.080, 142.500],
  ["M9", 619.080, 149.500],
  ["M9", 627.080, 175.500],
  ["M9", 627.080, 182.500],
  ["M9", 627.080, 189.500],
  ["M9", 619.080, 175.500],
  ["M9", 619.080, 182.500],
  ["M9", 619.080, 189.500],
  ["M9", 627.080, 215.500],
  ["M9", 627.080, 222.500],
  ["M9", 627.080, 229.500],
  ["M9", 619.080, 215.500],
  ["M9", 619.080, 222.500],
  ["M9", 619.080, 229.500],
  ["M9", 627.080, 255.500],
  ["M9", 627.080, 262.500],
  ["M9", 627.080, 269.500],
  ["M9", 619.080, 255.500],
  ["M9", 619.080, 262.500],
  ["M9", 619.080, 269.500],
  ["M9", 627.080, 295.500],
  ["M9", 627.080, 302.500],
  ["M9", 627.080, 309.500],
  ["M9", 619.080, 295.500],
  ["M9", 619.080, 302.500],
  ["M9", 619.080, 309.500],
  ["M9", 627.080, 335.500],
  ["M9", 627.080, 342.500],
  ["M9", 627.080, 349.500],
  ["M9", 619.080, 335.500],
  ["M9", 619.080, 342.500],
  ["M9", 619.080, 349.500],
  ["M9", 627.080, 375.500],
  ["M9", 627.080, 382.500],
  ["M9", 627.080, 389.500],
  ["M9", 619.080, 375.500],
  ["M9", 619.080, 382.500],
  ["M9", 619.080, 389.500],
]
