# Bump feed points of seginus_vrf: 11 by 5 bumps at 50.0 um, written by flow/seginus_vrf/bumps.tcl
[power]
sources.VDD = [
  ["M9", 31.000, 3.240],
  ["M9", 31.000, 7.240],
  ["M9", 31.000, 11.240],
  ["M9", 31.000, 15.240],
  ["M9", 31.000, 19.240],
  ["M9", 25.000, 3.240],
  ["M9", 25.000, 7.240],
  ["M9", 25.000, 11.240],
  ["M9", 25.000, 15.240],
  ["M9", 25.000, 19.240],
  ["M9", 19.000, 3.240],
  ["M9", 19.000, 7.240],
  ["M9", 19.000, 11.240],
  ["M9", 19.000, 15.240],
  ["M9", 19.000, 19.240],
  ["M9", 31.000, 103.240],
  ["M9", 31.000, 107.240],
  ["M9", 31.000, 111.240],
  ["M9", 31.000, 115.240],
  ["M9", 31.000, 119.240],
  ["M9", 25.000, 103.240],
  ["M9", 25.000, 107.240],
  ["M9", 25.000, 111.240],
  ["M9", 25.000, 115.240],
  ["M9", 25.000, 119.240],
  ["M9", 19.000, 103.240],
  ["M9", 19.000, 107.240],
  ["M9", 19.000, 111.240],
  ["M9", 19.000, 115.240],
  ["M9", 19.000, 119.240],
  ["M9", 31.000, 203.240],
  ["M9", 31.000, 207.240],
  ["M9", 31.000, 211.240],
  ["M9", 31.000, 215.240],
  ["M9", 31.000, 219.240],
  ["M9", 25.000, 203.240],
  ["M9", 25.000, 207.240],
  ["M9", 25.000, 211.240],
  ["M9", 25.000, 215.240],
  ["M9", 25.000, 219.240],
  ["M9", 19.000, 203.240],
  ["M9", 19.000, 207.240],
  ["M9", 19.000, 211.240],
  ["M9", 19.000, 215.240],
  ["M9", 19.000, 219.240],
  ["M9", 79.000, 53.240],
  ["M9", 79.000, 57.240],
  ["M9", 79.000, 61.240],
  ["M9", 79.000, 65.240],
  ["M9", 79.000, 69.240],
  ["M9", 73.000, 53.240],
  ["M9", 73.000, 57.240],
  ["M9", 73.000, 61.240],
  ["M9", 73.000, 65.240],
  ["M9", 73.000, 69.240],
  ["M9", 67.000, 53.240],
  ["M9", 67.000, 57.240],
  ["M9", 67.000, 61.240],
  ["M9", 67.000, 65.240],
  ["M9", 67.000, 69.240],
  ["M9", 79.000, 153.240],
  ["M9", 79.000, 157.240],
  ["M9", 79.000, 161.240],
  ["M9", 79.000, 165.240],
  ["M9", 79.000, 169.240],
  ["M9", 73.000, 153.240],
  ["M9", 73.000, 157.240],
  ["M9", 73.000, 161.240],
  ["M9", 73.000, 165.240],
  ["M9", 73.000, 169.240],
  ["M9", 67.000, 153.240],
  ["M9", 67.000, 157.240],
  ["M9", 67.000, 161.240],
  ["M9", 67.000, 165.240],
  ["M9", 67.000, 169.240],
  ["M9", 133.000, 3.240],
  ["M9", 133.000, 7.240],
  ["M9", 133.000, 11.240],
  ["M9", 133.000, 15.240],
  ["M9", 133.000, 19.240],
  ["M9", 127.000, 3.240],
  ["M9", 127.000, 7.240],
  ["M9", 127.000, 11.240],
  ["M9", 127.000, 15.240],
  ["M9", 127.000, 19.240],
  ["M9", 121.000, 3.240],
  ["M9", 121.000, 7.240],
  ["M9", 121.000, 11.240],
  ["M9", 121.000, 15.240],
  ["M9", 121.000, 19.240],
  ["M9", 115.000, 3.240],
  ["M9", 115.000, 7.240],
  ["M9", 115.000, 11.240],
  ["M9", 115.000, 15.240],
  ["M9", 115.000, 19.240],
  ["M9", 133.000, 103.240],
  ["M9", 133.000, 107.240],
  ["M9", 133.000, 111.240],
  ["M9", 133.000, 115.240],
  ["M9", 133.000, 119.240],
  ["M9", 127.000, 103.240],
  ["M9", 127.000, 107.240],
  ["M9", 127.000, 111.240],
  ["M9", 127.000, 115.240],
  ["M9", 127.000, 119.240],
  ["M9", 121.000, 103.240],
  ["M9", 121.000, 107.240],
  ["M9", 121.000, 111.240],
  ["M9", 121.000, 115.240],
  ["M9", 121.000, 119.240],
  ["M9", 115.000, 103.240],
  ["M9", 115.000, 107.240],
  ["M9", 115.000, 111.240],
  ["M9", 115.000, 115.240],
  ["M9", 115.000, 119.240],
  ["M9", 133.000, 203.240],
  ["M9", 133.000, 207.240],
  ["M9", 133.000, 211.240],
  ["M9", 133.000, 215.240],
  ["M9", 133.000, 219.240],
  ["M9", 127.000, 203.240],
  ["M9", 127.000, 207.240],
  ["M9", 127.000, 211.240],
  ["M9", 127.000, 215.240],
  ["M9", 127.000, 219.240],
  ["M9", 121.000, 203.240],
  ["M9", 121.000, 207.240],
  ["M9", 121.000, 211.240],
  ["M9", 121.000, 215.240],
  ["M9", 121.000, 219.240],
  ["M9", 115.000, 203.240],
  ["M9", 115.000, 207.240],
  ["M9", 115.000, 211.240],
  ["M9", 115.000, 215.240],
  ["M9", 115.000, 219.240],
  ["M9", 181.000, 53.240],
  ["M9", 181.000, 57.240],
  ["M9", 181.000, 61.240],
  ["M9", 181.000, 65.240],
  ["M9", 181.000, 69.240],
  ["M9", 175.000, 53.240],
  ["M9", 175.000, 57.240],
  ["M9", 175.000, 61.240],
  ["M9", 175.000, 65.240],
  ["M9", 175.000, 69.240],
  ["M9", 169.000, 53.240],
  ["M9", 169.000, 57.240],
  ["M9", 169.000, 61.240],
  ["M9", 169.000, 65.240],
  ["M9", 169.000, 69.240],
  ["M9", 181.000, 153.240],
  ["M9", 181.000, 157.240],
  ["M9", 181.000, 161.240],
  ["M9", 181.000, 165.240],
  ["M9", 181.000, 169.240],
  ["M9", 175.000, 153.240],
  ["M9", 175.000, 157.240],
  ["M9", 175.000, 161.240],
  ["M9", 175.000, 165.240],
  ["M9", 175.000, 169.240],
  ["M9", 169.000, 153.240],
  ["M9", 169.000, 157.240],
  ["M9", 169.000, 161.240],
  ["M9", 169.000, 165.240],
  ["M9", 169.000, 169.240],
  ["M9", 229.000, 3.240],
  ["M9", 229.000, 7.240],
  ["M9", 229.000, 11.240],
  ["M9", 229.000, 15.240],
  ["M9", 229.000, 19.240],
  ["M9", 223.000, 3.240],
  ["M9", 223.000, 7.240],
  ["M9", 223.000, 11.240],
  ["M9", 223.000, 15.240],
  ["M9", 223.000, 19.240],
  ["M9", 217.000, 3.240],
  ["M9", 217.000, 7.240],
  ["M9", 217.000, 11.240],
  ["M9", 217.000, 15.240],
  ["M9", 217.000, 19.240],
  ["M9", 229.000, 103.240],
  ["M9", 229.000, 107.240],
  ["M9", 229.000, 111.240],
  ["M9", 229.000, 115.240],
  ["M9", 229.000, 119.240],
  ["M9", 223.000, 103.240],
  ["M9", 223.000, 107.240],
  ["M9", 223.000, 111.240],
  ["M9", 223.000, 115.240],
  ["M9", 223.000, 119.240],
  ["M9", 217.000, 103.240],
  ["M9", 217.000, 107.240],
  ["M9", 217.000, 111.240],
  ["M9", 217.000, 115.240],
  ["M9", 217.000, 119.240],
  ["M9", 229.000, 203.240],
  ["M9", 229.000, 207.240],
  ["M9", 229.000, 211.240],
  ["M9", 229.000, 215.240],
  ["M9", 229.000, 219.240],
  ["M9", 223.000, 203.240],
  ["M9", 223.000, 207.240],
  ["M9", 223.000, 211.240],
  ["M9", 223.000, 215.240],
  ["M9", 223.000, 219.240],
  ["M9", 217.000, 203.240],
  ["M9", 217.000, 207.240],
  ["M9", 217.000, 211.240],
  ["M9", 217.000, 215.240],
  ["M9", 217.000, 219.240],
  ["M9", 283.000, 53.240],
  ["M9", 283.000, 57.240],
  ["M9", 283.000, 61.240],
  ["M9", 283.000, 65.240],
  ["M9", 283.000, 69.240],
  ["M9", 277.000, 53.240],
  ["M9", 277.000, 57.240],
  ["M9", 277.000, 61.240],
  ["M9", 277.000, 65.240],
  ["M9", 277.000, 69.240],
  ["M9", 271.000, 53.240],
  ["M9", 271.000, 57.240],
  ["M9", 271.000, 61.240],
  ["M9", 271.000, 65.240],
  ["M9", 271.000, 69.240],
  ["M9", 265.000, 53.240],
  ["M9", 265.000, 57.240],
  ["M9", 265.000, 61.240],
  ["M9", 265.000, 65.240],
  ["M9", 265.000, 69.240],
  ["M9", 283.000, 153.240],
  ["M9", 283.000, 157.240],
  ["M9", 283.000, 161.240],
  ["M9", 283.000, 165.240],
  ["M9", 283.000, 169.240],
  ["M9", 277.000, 153.240],
  ["M9", 277.000, 157.240],
  ["M9", 277.000, 161.240],
  ["M9", 277.000, 165.240],
  ["M9", 277.000, 169.240],
  ["M9", 271.000, 153.240],
  ["M9", 271.000, 157.240],
  ["M9", 271.000, 161.240],
  ["M9", 271.000, 165.240],
  ["M9", 271.000, 169.240],
  ["M9", 265.000, 153.240],
  ["M9", 265.000, 157.240],
  ["M9", 265.000, 161.240],
  ["M9", 265.000, 165.240],
  ["M9", 265.000, 169.240],
  ["M9", 331.000, 3.240],
  ["M9", 331.000, 7.240],
  ["M9", 331.000, 11.240],
  ["M9", 331.000, 15.240],
  ["M9", 331.000, 19.240],
  ["M9", 325.000, 3.240],
  ["M9", 325.000, 7.240],
  ["M9", 325.000, 11.240],
  ["M9", 325.000, 15.240],
  ["M9", 325.000, 19.240],
  ["M9", 319.000, 3.240],
  ["M9", 319.000, 7.240],
  ["M9", 319.000, 11.240],
  ["M9", 319.000, 15.240],
  ["M9", 319.000, 19.240],
  ["M9", 331.000, 103.240],
  ["M9", 331.000, 107.240],
  ["M9", 331.000, 111.240],
  ["M9", 331.000, 115.240],
  ["M9", 331.000, 119.240],
  ["M9", 325.000, 103.240],
  ["M9", 325.000, 107.240],
  ["M9", 325.000, 111.240],
  ["M9", 325.000, 115.240],
  ["M9", 325.000, 119.240],
  ["M9", 319.000, 103.240],
  ["M9", 319.000, 107.240],
  ["M9", 319.000, 111.240],
  ["M9", 319.000, 115.240],
  ["M9", 319.000, 119.240],
  ["M9", 331.000, 203.240],
  ["M9", 331.000, 207.240],
  ["M9", 331.000, 211.240],
  ["M9", 331.000, 215.240],
  ["M9", 331.000, 219.240],
  ["M9", 325.000, 203.240],
  ["M9", 325.000, 207.240],
  ["M9", 325.000, 211.240],
  ["M9", 325.000, 215.240],
  ["M9", 325.000, 219.240],
  ["M9", 319.000, 203.240],
  ["M9", 319.000, 207.240],
  ["M9", 319.000, 211.240],
  ["M9", 319.000, 215.240],
  ["M9", 319.000, 219.240],
  ["M9", 379.000, 53.240],
  ["M9", 379.000, 57.240],
  ["M9", 379.000, 61.240],
  ["M9", 379.000, 65.240],
  ["M9", 379.000, 69.240],
  ["M9", 373.000, 53.240],
  ["M9", 373.000, 57.240],
  ["M9", 373.000, 61.240],
  ["M9", 373.000, 65.240],
  ["M9", 373.000, 69.240],
  ["M9", 367.000, 53.240],
  ["M9", 367.000, 57.240],
  ["M9", 367.000, 61.240],
  ["M9", 367.000, 65.240],
  ["M9", 367.000, 69.240],
  ["M9", 379.000, 153.240],
  ["M9", 379.000, 157.240],
  ["M9", 379.000, 161.240],
  ["M9", 379.000, 165.240],
  ["M9", 379.000, 169.240],
  ["M9", 373.000, 153.240],
  ["M9", 373.000, 157.240],
  ["M9", 373.000, 161.240],
  ["M9", 373.000, 165.240],
  ["M9", 373.000, 169.240],
  ["M9", 367.000, 153.240],
  ["M9", 367.000, 157.240],
  ["M9", 367.000, 161.240],
  ["M9", 367.000, 165.240],
  ["M9", 367.000, 169.240],
  ["M9", 433.000, 3.240],
  ["M9", 433.000, 7.240],
  ["M9", 433.000, 11.240],
  ["M9", 433.000, 15.240],
  ["M9", 433.000, 19.240],
  ["M9", 427.000, 3.240],
  ["M9", 427.000, 7.240],
  ["M9", 427.000, 11.240],
  ["M9", 427.000, 15.240],
  ["M9", 427.000, 19.240],
  ["M9", 421.000, 3.240],
  ["M9", 421.000, 7.240],
  ["M9", 421.000, 11.240],
  ["M9", 421.000, 15.240],
  ["M9", 421.000, 19.240],
  ["M9", 415.000, 3.240],
  ["M9", 415.000, 7.240],
  ["M9", 415.000, 11.240],
  ["M9", 415.000, 15.240],
  ["M9", 415.000, 19.240],
  ["M9", 433.000, 103.240],
  ["M9", 433.000, 107.240],
  ["M9", 433.000, 111.240],
  ["M9", 433.000, 115.240],
  ["M9", 433.000, 119.240],
  ["M9", 427.000, 103.240],
  ["M9", 427.000, 107.240],
  ["M9", 427.000, 111.240],
  ["M9", 427.000, 115.240],
  ["M9", 427.000, 119.240],
  ["M9", 421.000, 103.240],
  ["M9", 421.000, 107.240],
  ["M9", 421.000, 111.240],
  ["M9", 421.000, 115.240],
  ["M9", 421.000, 119.240],
  ["M9", 415.000, 103.240],
  ["M9", 415.000, 107.240],
  ["M9", 415.000, 111.240],
  ["M9", 415.000, 115.240],
  ["M9", 415.000, 119.240],
  ["M9", 433.000, 203.240],
  ["M9", 433.000, 207.240],
  ["M9", 433.000, 211.240],
  ["M9", 433.000, 215.240],
  ["M9", 433.000, 219.240],
  ["M9", 427.000, 203.240],
  ["M9", 427.000, 207.240],
  ["M9", 427.000, 211.240],
  ["M9", 427.000, 215.240],
  ["M9", 427.000, 219.240],
  ["M9", 421.000, 203.240],
  ["M9", 421.000, 207.240],
  ["M9", 421.000, 211.240],
  ["M9", 421.000, 215.240],
  ["M9", 421.000, 219.240],
  ["M9", 415.000, 203.240],
  ["M9", 415.000, 207.240],
  ["M9", 415.000, 211.240],
  ["M9", 415.000, 215.240],
  ["M9", 415.000, 219.240],
  ["M9", 481.000, 53.240],
  ["M9", 481.000, 57.240],
  ["M9", 481.000, 61.240],
  ["M9", 481.000, 65.240],
  ["M9", 481.000, 69.240],
  ["M9", 475.000, 53.240],
  ["M9", 475.000, 57.240],
  ["M9", 475.000, 61.240],
  ["M9", 475.000, 65.240],
  ["M9", 475.000, 69.240],
  ["M9", 469.000, 53.240],
  ["M9", 469.000, 57.240],
  ["M9", 469.000, 61.240],
  ["M9", 469.000, 65.240],
  ["M9", 469.000, 69.240],
  ["M9", 481.000, 153.240],
  ["M9", 481.000, 157.240],
  ["M9", 481.000, 161.240],
  ["M9", 481.000, 165.240],
  ["M9", 481.000, 169.240],
  ["M9", 475.000, 153.240],
  ["M9", 475.000, 157.240],
  ["M9", 475.000, 161.240],
  ["M9", 475.000, 165.240],
  ["M9", 475.000, 169.240],
  ["M9", 469.000, 153.240],
  ["M9", 469.000, 157.240],
  ["M9", 469.000, 161.240],
  ["M9", 469.000, 165.240],
  ["M9", 469.000, 169.240],
  ["M9", 529.000, 3.240],
  ["M9", 529.000, 7.240],
  ["M9", 529.000, 11.240],
  ["M9", 529.000, 15.240],
  ["M9", 529.000, 19.240],
  ["M9", 523.000, 3.240],
  ["M9", 523.000, 7.240],
  ["M9", 523.000, 11.240],
  ["M9", 523.000, 15.240],
  ["M9", 523.000, 19.240],
  ["M9", 517.000, 3.240],
  ["M9", 517.000, 7.240],
  ["M9", 517.000, 11.240],
  ["M9", 517.000, 15.240],
  ["M9", 517.000, 19.240],
  ["M9", 529.000, 103.240],
  ["M9", 529.000, 107.240],
  ["M9", 529.000, 111.240],
  ["M9", 529.000, 115.240],
  ["M9", 529.000, 119.240],
  ["M9", 523.000, 103.240],
  ["M9", 523.000, 107.240],
  ["M9", 523.000, 111.240],
  ["M9", 523.000, 115.240],
  ["M9", 523.000, 119.240],
  ["M9", 517.000, 103.240],
  ["M9", 517.000, 107.240],
  ["M9", 517.000, 111.240],
  ["M9", 517.000, 115.240],
  ["M9", 517.000, 119.240],
  ["M9", 529.000, 203.240],
  ["M9", 529.000, 207.240],
  ["M9", 529.000, 211.240],
  ["M9", 529.000, 215.240],
  ["M9", 529.000, 219.240],
  ["M9", 523.000, 203.240],
  ["M9", 523.000, 207.240],
  ["M9", 523.000, 211.240],
  ["M9", 523.000, 215.240],
  ["M9", 523.000, 219.240],
  ["M9", 517.000, 203.240],
  ["M9", 517.000, 207.240],
  ["M9", 517.000, 211.240],
  ["M9", 517.000, 215.240],
  ["M9", 517.000, 219.240]
]
sources.VSS = [
  ["M9", 34.000, 53.240],
  ["M9", 34.000, 57.240],
  ["M9", 34.000, 61.240],
  ["M9", 34.000, 65.240],
  ["M9", 34.000, 69.240],
  ["M9", 28.000, 53.240],
  ["M9", 28.000, 57.240],
  ["M9", 28.000, 61.240],
  ["M9", 28.000, 65.240],
  ["M9", 28.000, 69.240],
  ["M9", 22.000, 53.240],
  ["M9", 22.000, 57.240],
  ["M9", 22.000, 61.240],
  ["M9", 22.000, 65.240],
  ["M9", 22.000, 69.240],
  ["M9", 16.000, 53.240],
  ["M9", 16.000, 57.240],
  ["M9", 16.000, 61.240],
  ["M9", 16.000, 65.240],
  ["M9", 16.000, 69.240],
  ["M9", 34.000, 153.240],
  ["M9", 34.000, 157.240],
  ["M9", 34.000, 161.240],
  ["M9", 34.000, 165.240],
  ["M9", 34.000, 169.240],
  ["M9", 28.000, 153.240],
  ["M9", 28.000, 157.240],
  ["M9", 28.000, 161.240],
  ["M9", 28.000, 165.240],
  ["M9", 28.000, 169.240],
  ["M9", 22.000, 153.240],
  ["M9", 22.000, 157.240],
  ["M9", 22.000, 161.240],
  ["M9", 22.000, 165.240],
  ["M9", 22.000, 169.240],
  ["M9", 16.000, 153.240],
  ["M9", 16.000, 157.240],
  ["M9", 16.000, 161.240],
  ["M9", 16.000, 165.240],
  ["M9", 16.000, 169.240],
  ["M9", 82.000, 3.240],
  ["M9", 82.000, 7.240],
  ["M9", 82.000, 11.240],
  ["M9", 82.000, 15.240],
  ["M9", 82.000, 19.240],
  ["M9", 76.000, 3.240],
  ["M9", 76.000, 7.240],
  ["M9", 76.000, 11.240],
  ["M9", 76.000, 15.240],
  ["M9", 76.000, 19.240],
  ["M9", 70.000, 3.240],
  ["M9", 70.000, 7.240],
  ["M9", 70.000, 11.240],
  ["M9", 70.000, 15.240],
  ["M9", 70.000, 19.240],
  ["M9", 82.000, 103.240],
  ["M9", 82.000, 107.240],
  ["M9", 82.000, 111.240],
  ["M9", 82.000, 115.240],
  ["M9", 82.000, 119.240],
  ["M9", 76.000, 103.240],
  ["M9", 76.000, 107.240],
  ["M9", 76.000, 111.240],
  ["M9", 76.000, 115.240],
  ["M9", 76.000, 119.240],
  ["M9", 70.000, 103.240],
  ["M9", 70.000, 107.240],
  ["M9", 70.000, 111.240],
  ["M9", 70.000, 115.240],
  ["M9", 70.000, 119.240],
  ["M9", 82.000, 203.240],
  ["M9", 82.000, 207.240],
  ["M9", 82.000, 211.240],
  ["M9", 82.000, 215.240],
  ["M9", 82.000, 219.240],
  ["M9", 76.000, 203.240],
  ["M9", 76.000, 207.240],
  ["M9", 76.000, 211.240],
  ["M9", 76.000, 215.240],
  ["M9", 76.000, 219.240],
  ["M9", 70.000, 203.240],
  ["M9", 70.000, 207.240],
  ["M9", 70.000, 211.240],
  ["M9", 70.000, 215.240],
  ["M9", 70.000, 219.240],
  ["M9", 130.000, 53.240],
  ["M9", 130.000, 57.240],
  ["M9", 130.000, 61.240],
  ["M9", 130.000, 65.240],
  ["M9", 130.000, 69.240],
  ["M9", 124.000, 53.240],
  ["M9", 124.000, 57.240],
  ["M9", 124.000, 61.240],
  ["M9", 124.000, 65.240],
  ["M9", 124.000, 69.240],
  ["M9", 118.000, 53.240],
  ["M9", 118.000, 57.240],
  ["M9", 118.000, 61.240],
  ["M9", 118.000, 65.240],
  ["M9", 118.000, 69.240],
  ["M9", 130.000, 153.240],
  ["M9", 130.000, 157.240],
  ["M9", 130.000, 161.240],
  ["M9", 130.000, 165.240],
  ["M9", 130.000, 169.240],
  ["M9", 124.000, 153.240],
  ["M9", 124.000, 157.240],
  ["M9", 124.000, 161.240],
  ["M9", 124.000, 165.240],
  ["M9", 124.000, 169.240],
  ["M9", 118.000, 153.240],
  ["M9", 118.000, 157.240],
  ["M9", 118.000, 161.240],
  ["M9", 118.000, 165.240],
  ["M9", 118.000, 169.240],
  ["M9", 184.000, 3.240],
  ["M9", 184.000, 7.240],
  ["M9", 184.000, 11.240],
  ["M9", 184.000, 15.240],
  ["M9", 184.000, 19.240],
  ["M9", 178.000, 3.240],
  ["M9", 178.000, 7.240],
  ["M9", 178.000, 11.240],
  ["M9", 178.000, 15.240],
  ["M9", 178.000, 19.240],
  ["M9", 172.000, 3.240],
  ["M9", 172.000, 7.240],
  ["M9", 172.000, 11.240],
  ["M9", 172.000, 15.240],
  ["M9", 172.000, 19.240],
  ["M9", 166.000, 3.240],
  ["M9", 166.000, 7.240],
  ["M9", 166.000, 11.240],
  ["M9", 166.000, 15.240],
  ["M9", 166.000, 19.240],
  ["M9", 184.000, 103.240],
  ["M9", 184.000, 107.240],
  ["M9", 184.000, 111.240],
  ["M9", 184.000, 115.240],
  ["M9", 184.000, 119.240],
  ["M9", 178.000, 103.240],
  ["M9", 178.000, 107.240],
  ["M9", 178.000, 111.240],
  ["M9", 178.000, 115.240],
  ["M9", 178.000, 119.240],
  ["M9", 172.000, 103.240],
  ["M9", 172.000, 107.240],
  ["M9", 172.000, 111.240],
  ["M9", 172.000, 115.240],
  ["M9", 172.000, 119.240],
  ["M9", 166.000, 103.240],
  ["M9", 166.000, 107.240],
  ["M9", 166.000, 111.240],
  ["M9", 166.000, 115.240],
  ["M9", 166.000, 119.240],
  ["M9", 184.000, 203.240],
  ["M9", 184.000, 207.240],
  ["M9", 184.000, 211.240],
  ["M9", 184.000, 215.240],
  ["M9", 184.000, 219.240],
  ["M9", 178.000, 203.240],
  ["M9", 178.000, 207.240],
  ["M9", 178.000, 211.240],
  ["M9", 178.000, 215.240],
  ["M9", 178.000, 219.240],
  ["M9", 172.000, 203.240],
  ["M9", 172.000, 207.240],
  ["M9", 172.000, 211.240],
  ["M9", 172.000, 215.240],
  ["M9", 172.000, 219.240],
  ["M9", 166.000, 203.240],
  ["M9", 166.000, 207.240],
  ["M9", 166.000, 211.240],
  ["M9", 166.000, 215.240],
  ["M9", 166.000, 219.240],
  ["M9", 232.000, 53.240],
  ["M9", 232.000, 57.240],
  ["M9", 232.000, 61.240],
  ["M9", 232.000, 65.240],
  ["M9", 232.000, 69.240],
  ["M9", 226.000, 53.240],
  ["M9", 226.000, 57.240],
  ["M9", 226.000, 61.240],
  ["M9", 226.000, 65.240],
  ["M9", 226.000, 69.240],
  ["M9", 220.000, 53.240],
  ["M9", 220.000, 57.240],
  ["M9", 220.000, 61.240],
  ["M9", 220.000, 65.240],
  ["M9", 220.000, 69.240],
  ["M9", 232.000, 153.240],
  ["M9", 232.000, 157.240],
  ["M9", 232.000, 161.240],
  ["M9", 232.000, 165.240],
  ["M9", 232.000, 169.240],
  ["M9", 226.000, 153.240],
  ["M9", 226.000, 157.240],
  ["M9", 226.000, 161.240],
  ["M9", 226.000, 165.240],
  ["M9", 226.000, 169.240],
  ["M9", 220.000, 153.240],
  ["M9", 220.000, 157.240],
  ["M9", 220.000, 161.240],
  ["M9", 220.000, 165.240],
  ["M9", 220.000, 169.240],
  ["M9", 280.000, 3.240],
  ["M9", 280.000, 7.240],
  ["M9", 280.000, 11.240],
  ["M9", 280.000, 15.240],
  ["M9", 280.000, 19.240],
  ["M9", 274.000, 3.240],
  ["M9", 274.000, 7.240],
  ["M9", 274.000, 11.240],
  ["M9", 274.000, 15.240],
  ["M9", 274.000, 19.240],
  ["M9", 268.000, 3.240],
  ["M9", 268.000, 7.240],
  ["M9", 268.000, 11.240],
  ["M9", 268.000, 15.240],
  ["M9", 268.000, 19.240],
  ["M9", 280.000, 103.240],
  ["M9", 280.000, 107.240],
  ["M9", 280.000, 111.240],
  ["M9", 280.000, 115.240],
  ["M9", 280.000, 119.240],
  ["M9", 274.000, 103.240],
  ["M9", 274.000, 107.240],
  ["M9", 274.000, 111.240],
  ["M9", 274.000, 115.240],
  ["M9", 274.000, 119.240],
  ["M9", 268.000, 103.240],
  ["M9", 268.000, 107.240],
  ["M9", 268.000, 111.240],
  ["M9", 268.000, 115.240],
  ["M9", 268.000, 119.240],
  ["M9", 280.000, 203.240],
  ["M9", 280.000, 207.240],
  ["M9", 280.000, 211.240],
  ["M9", 280.000, 215.240],
  ["M9", 280.000, 219.240],
  ["M9", 274.000, 203.240],
  ["M9", 274.000, 207.240],
  ["M9", 274.000, 211.240],
  ["M9", 274.000, 215.240],
  ["M9", 274.000, 219.240],
  ["M9", 268.000, 203.240],
  ["M9", 268.000, 207.240],
  ["M9", 268.000, 211.240],
  ["M9", 268.000, 215.240],
  ["M9", 268.000, 219.240],
  ["M9", 334.000, 53.240],
  ["M9", 334.000, 57.240],
  ["M9", 334.000, 61.240],
  ["M9", 334.000, 65.240],
  ["M9", 334.000, 69.240],
  ["M9", 328.000, 53.240],
  ["M9", 328.000, 57.240],
  ["M9", 328.000, 61.240],
  ["M9", 328.000, 65.240],
  ["M9", 328.000, 69.240],
  ["M9", 322.000, 53.240],
  ["M9", 322.000, 57.240],
  ["M9", 322.000, 61.240],
  ["M9", 322.000, 65.240],
  ["M9", 322.000, 69.240],
  ["M9", 316.000, 53.240],
  ["M9", 316.000, 57.240],
  ["M9", 316.000, 61.240],
  ["M9", 316.000, 65.240],
  ["M9", 316.000, 69.240],
  ["M9", 334.000, 153.240],
  ["M9", 334.000, 157.240],
  ["M9", 334.000, 161.240],
  ["M9", 334.000, 165.240],
  ["M9", 334.000, 169.240],
  ["M9", 328.000, 153.240],
  ["M9", 328.000, 157.240],
  ["M9", 328.000, 161.240],
  ["M9", 328.000, 165.240],
  ["M9", 328.000, 169.240],
  ["M9", 322.000, 153.240],
  ["M9", 322.000, 157.240],
  ["M9", 322.000, 161.240],
  ["M9", 322.000, 165.240],
  ["M9", 322.000, 169.240],
  ["M9", 316.000, 153.240],
  ["M9", 316.000, 157.240],
  ["M9", 316.000, 161.240],
  ["M9", 316.000, 165.240],
  ["M9", 316.000, 169.240],
  ["M9", 382.000, 3.240],
  ["M9", 382.000, 7.240],
  ["M9", 382.000, 11.240],
  ["M9", 382.000, 15.240],
  ["M9", 382.000, 19.240],
  ["M9", 376.000, 3.240],
  ["M9", 376.000, 7.240],
  ["M9", 376.000, 11.240],
  ["M9", 376.000, 15.240],
  ["M9", 376.000, 19.240],
  ["M9", 370.000, 3.240],
  ["M9", 370.000, 7.240],
  ["M9", 370.000, 11.240],
  ["M9", 370.000, 15.240],
  ["M9", 370.000, 19.240],
  ["M9", 382.000, 103.240],
  ["M9", 382.000, 107.240],
  ["M9", 382.000, 111.240],
  ["M9", 382.000, 115.240],
  ["M9", 382.000, 119.240],
  ["M9", 376.000, 103.240],
  ["M9", 376.000, 107.240],
  ["M9", 376.000, 111.240],
  ["M9", 376.000, 115.240],
  ["M9", 376.000, 119.240],
  ["M9", 370.000, 103.240],
  ["M9", 370.000, 107.240],
  ["M9", 370.000, 111.240],
  ["M9", 370.000, 115.240],
  ["M9", 370.000, 119.240],
  ["M9", 382.000, 203.240],
  ["M9", 382.000, 207.240],
  ["M9", 382.000, 211.240],
  ["M9", 382.000, 215.240],
  ["M9", 382.000, 219.240],
  ["M9", 376.000, 203.240],
  ["M9", 376.000, 207.240],
  ["M9", 376.000, 211.240],
  ["M9", 376.000, 215.240],
  ["M9", 376.000, 219.240],
  ["M9", 370.000, 203.240],
  ["M9", 370.000, 207.240],
  ["M9", 370.000, 211.240],
  ["M9", 370.000, 215.240],
  ["M9", 370.000, 219.240],
  ["M9", 430.000, 53.240],
  ["M9", 430.000, 57.240],
  ["M9", 430.000, 61.240],
  ["M9", 430.000, 65.240],
  ["M9", 430.000, 69.240],
  ["M9", 424.000, 53.240],
  ["M9", 424.000, 57.240],
  ["M9", 424.000, 61.240],
  ["M9", 424.000, 65.240],
  ["M9", 424.000, 69.240],
  ["M9", 418.000, 53.240],
  ["M9", 418.000, 57.240],
  ["M9", 418.000, 61.240],
  ["M9", 418.000, 65.240],
  ["M9", 418.000, 69.240],
  ["M9", 430.000, 153.240],
  ["M9", 430.000, 157.240],
  ["M9", 430.000, 161.240],
  ["M9", 430.000, 165.240],
  ["M9", 430.000, 169.240],
  ["M9", 424.000, 153.240],
  ["M9", 424.000, 157.240],
  ["M9", 424.000, 161.240],
  ["M9", 424.000, 165.240],
  ["M9", 424.000, 169.240],
  ["M9", 418.000, 153.240],
  ["M9", 418.000, 157.240],
  ["M9", 418.000, 161.240],
  ["M9", 418.000, 165.240],
  ["M9", 418.000, 169.240],
  ["M9", 484.000, 3.240],
  ["M9", 484.000, 7.240],
  ["M9", 484.000, 11.240],
  ["M9", 484.000, 15.240],
  ["M9", 484.000, 19.240],
  ["M9", 478.000, 3.240],
  ["M9", 478.000, 7.240],
  ["M9", 478.000, 11.240],
  ["M9", 478.000, 15.240],
  ["M9", 478.000, 19.240],
  ["M9", 472.000, 3.240],
  ["M9", 472.000, 7.240],
  ["M9", 472.000, 11.240],
  ["M9", 472.000, 15.240],
  ["M9", 472.000, 19.240],
  ["M9", 466.000, 3.240],
  ["M9", 466.000, 7.240],
  ["M9", 466.000, 11.240],
  ["M9", 466.000, 15.240],
  ["M9", 466.000, 19.240],
  ["M9", 484.000, 103.240],
  ["M9", 484.000, 107.240],
  ["M9", 484.000, 111.240],
  ["M9", 484.000, 115.240],
  ["M9", 484.000, 119.240],
  ["M9", 478.000, 103.240],
  ["M9", 478.000, 107.240],
  ["M9", 478.000, 111.240],
  ["M9", 478.000, 115.240],
  ["M9", 478.000, 119.240],
  ["M9", 472.000, 103.240],
  ["M9", 472.000, 107.240],
  ["M9", 472.000, 111.240],
  ["M9", 472.000, 115.240],
  ["M9", 472.000, 119.240],
  ["M9", 466.000, 103.240],
  ["M9", 466.000, 107.240],
  ["M9", 466.000, 111.240],
  ["M9", 466.000, 115.240],
  ["M9", 466.000, 119.240],
  ["M9", 484.000, 203.240],
  ["M9", 484.000, 207.240],
  ["M9", 484.000, 211.240],
  ["M9", 484.000, 215.240],
  ["M9", 484.000, 219.240],
  ["M9", 478.000, 203.240],
  ["M9", 478.000, 207.240],
  ["M9", 478.000, 211.240],
  ["M9", 478.000, 215.240],
  ["M9", 478.000, 219.240],
  ["M9", 472.000, 203.240],
  ["M9", 472.000, 207.240],
  ["M9", 472.000, 211.240],
  ["M9", 472.000, 215.240],
  ["M9", 472.000, 219.240],
  ["M9", 466.000, 203.240],
  ["M9", 466.000, 207.240],
  ["M9", 466.000, 211.240],
  ["M9", 466.000, 215.240],
  ["M9", 466.000, 219.240],
  ["M9", 532.000, 53.240],
  ["M9", 532.000, 57.240],
  ["M9", 532.000, 61.240],
  ["M9", 532.000, 65.240],
  ["M9", 532.000, 69.240],
  ["M9", 526.000, 53.240],
  ["M9", 526.000, 57.240],
  ["M9", 526.000, 61.240],
  ["M9", 526.000, 65.240],
  ["M9", 526.000, 69.240],
  ["M9", 520.000, 53.240],
  ["M9", 520.000, 57.240],
  ["M9", 520.000, 61.240],
  ["M9", 520.000, 65.240],
  ["M9", 520.000, 69.240],
  ["M9", 532.000, 153.240],
  ["M9", 532.000, 157.240],
  ["M9", 532.000, 161.240],
  ["M9", 532.000, 165.240],
  ["M9", 532.000, 169.240],
  ["M9", 526.000, 153.240],
  ["M9", 526.000, 157.240],
  ["M9", 526.000, 161.240],
  ["M9", 526.000, 165.240],
  ["M9", 526.000, 169.240],
  ["M9", 520.000, 153.240],
  ["M9", 520.000, 157.240],
  ["M9", 520.000, 161.240],
  ["M9", 520.000, 165.240],
  ["M9", 520.000, 169.240]
]
