# Written by flow/top_feeds.py from the routed top: points on the M9 straps inside the bump landing squares.
[power]
sources.VDD = [["M9", 781.580, 66.000], ["M9", 781.580, 68.000], ["M9", 781.580, 70.000], ["M9", 781.580, 72.000], ["M9", 781.580, 74.000], ["M9", 781.580, 76.000], ["M9", 781.580, 78.000], ["M9", 781.580, 80.000], ["M9", 781.580, 82.000], ["M9", 781.580, 84.000], ["M9", 776.380, 66.000], ["M9", 776.380, 68.000], ["M9", 776.380, 70.000], ["M9", 776.380, 72.000], ["M9", 776.380, 74.000], ["M9", 776.380, 76.000], ["M9", 776.380, 78.000], ["M9", 776.380, 80.000], ["M9", 776.380, 82.000], ["M9", 776.380, 84.000], ["M9", 771.180, 66.000], ["M9", 771.180, 68.000], ["M9", 771.180, 70.000], ["M9", 771.180, 72.000], ["M9", 771.180, 74.000], ["M9", 771.180, 76.000], ["M9", 771.180, 78.000], ["M9", 771.180, 80.000], ["M9", 771.180, 82.000], ["M9", 771.180, 84.000], ["M9", 765.980, 66.000], ["M9", 765.980, 68.000], ["M9", 765.980, 70.000], ["M9", 765.980, 72.000], ["M9", 765.980, 74.000], ["M9", 765.980, 76.000], ["M9", 765.980, 78.000], ["M9", 765.980, 80.000], ["M9", 765.980, 82.000], ["M9", 765.980, 84.000], ["M9", 734.780, 15.281], ["M9", 734.780, 17.311], ["M9", 734.780, 19.341], ["M9", 734.780, 21.371], ["M9", 734.780, 23.401], ["M9", 734.780, 25.431], ["M9", 734.780, 27.461], ["M9", 734.780, 29.491], ["M9", 734.780, 31.521], ["M9", 734.780, 33.550], ["M9", 734.780, 116.948], ["M9", 734.780, 119.011], ["M9", 734.780, 121.074], ["M9", 734.780, 123.138], ["M9", 734.780, 125.201], ["M9", 734.780, 127.264], ["M9", 734.780, 129.327], ["M9", 734.780, 131.390], ["M9", 734.780, 133.454], ["M9", 729.580, 15.281], ["M9", 729.580, 17.311], ["M9", 729.580, 19.341], ["M9", 729.580, 21.371], ["M9", 729.580, 23.401], ["M9", 729.580, 25.431], ["M9", 729.580, 27.461], ["M9", 729.580, 29.491], ["M9", 729.580, 31.521], ["M9", 729.580, 33.550], ["M9", 729.580, 116.948], ["M9", 729.580, 119.011], ["M9", 729.580, 121.074], ["M9", 729.580, 123.138], ["M9", 729.580, 125.201], ["M9", 729.580, 127.264], ["M9", 729.580, 129.327], ["M9", 729.580, 131.390], ["M9", 729.580, 133.454], ["M9", 724.380, 15.281], ["M9", 724.380, 17.311], ["M9", 724.380, 19.341], ["M9", 724.380, 21.371], ["M9", 724.380, 23.401], ["M9", 724.380, 25.431], ["M9", 724.380, 27.461], ["M9", 724.380, 29.491], ["M9", 724.380, 31.521], ["M9", 724.380, 33.550], ["M9", 724.380, 116.948], ["M9", 724.380, 119.011], ["M9", 724.380, 121.074], ["M9", 724.380, 123.138], ["M9", 724.380, 125.201], ["M9", 724.380, 127.264], ["M9", 724.380, 129.327], ["M9", 724.380, 131.390], ["M9", 724.380, 133.454], ["M9", 719.180, 15.281], ["M9", 719.180, 17.311], ["M9", 719.180, 19.341], ["M9", 719.180, 21.371], ["M9", 719.180, 23.401], ["M9", 719.180, 25.431], ["M9", 719.180, 27.461], ["M9", 719.180, 29.491], ["M9", 719.180, 31.521], ["M9", 719.180, 33.550], ["M9", 719.180, 116.948], ["M9", 719.180, 119.011], ["M9", 719.180, 121.074], ["M9", 719.180, 123.138], ["M9", 719.180, 125.201], ["M9", 719.180, 127.264], ["M9", 719.180, 129.327], ["M9", 719.180, 131.390], ["M9", 719.180, 133.454], ["M9", 682.780, 66.000], ["M9", 682.780, 68.000], ["M9", 682.780, 70.000], ["M9", 682.780, 72.000], ["M9", 682.780, 74.000], ["M9", 682.780, 76.000], ["M9", 682.780, 78.000], ["M9", 682.780, 80.000], ["M9", 682.780, 82.000], ["M9", 682.780, 84.000], ["M9", 677.580, 66.000], ["M9", 677.580, 68.000], ["M9", 677.580, 70.000], ["M9", 677.580, 72.000], ["M9", 677.580, 74.000], ["M9", 677.580, 76.000], ["M9", 677.580, 78.000], ["M9", 677.580, 80.000], ["M9", 677.580, 82.000], ["M9", 677.580, 84.000], ["M9", 672.380, 66.000], ["M9", 672.380, 68.000], ["M9", 672.380, 70.000], ["M9", 672.380, 72.000], ["M9", 672.380, 74.000], ["M9", 672.380, 76.000], ["M9", 672.380, 78.000], ["M9", 672.380, 80.000], ["M9", 672.380, 82.000], ["M9", 672.380, 84.000], ["M9", 667.180, 66.000], ["M9", 667.180, 68.000], ["M9", 667.180, 70.000], ["M9", 667.180, 72.000], ["M9", 667.180, 74.000], ["M9", 667.180, 76.000], ["M9", 667.180, 78.000], ["M9", 667.180, 80.000], ["M9", 667.180, 82.000], ["M9", 667.180, 84.000], ["M9", 630.780, 15.281], ["M9", 630.780, 17.311], ["M9", 630.780, 19.341], ["M9", 630.780, 21.371], ["M9", 630.780, 23.401], ["M9", 630.780, 25.431], ["M9", 630.780, 27.461], ["M9", 630.780, 29.491], ["M9", 630.780, 31.521], ["M9", 630.780, 33.550], ["M9", 630.780, 116.948], ["M9", 630.780, 119.011], ["M9", 630.780, 121.074], ["M9", 630.780, 123.138], ["M9", 630.780, 125.201], ["M9", 630.780, 127.264], ["M9", 630.780, 129.327], ["M9", 630.780, 131.390], ["M9", 630.780, 133.454], ["M9", 625.580, 15.281], ["M9", 625.580, 17.311], ["M9", 625.580, 19.341], ["M9", 625.580, 21.371], ["M9", 625.580, 23.401], ["M9", 625.580, 25.431], ["M9", 625.580, 27.461], ["M9", 625.580, 29.491], ["M9", 625.580, 31.521], ["M9", 625.580, 33.550], ["M9", 625.580, 116.948], ["M9", 625.580, 119.011], ["M9", 625.580, 121.074], ["M9", 625.580, 123.138], ["M9", 625.580, 125.201], ["M9", 625.580, 127.264], ["M9", 625.580, 129.327], ["M9", 625.580, 131.390], ["M9", 625.580, 133.454], ["M9", 620.380, 15.281], ["M9", 620.380, 17.311], ["M9", 620.380, 19.341], ["M9", 620.380, 21.371], ["M9", 620.380, 23.401], ["M9", 620.380, 25.431], ["M9", 620.380, 27.461], ["M9", 620.380, 29.491], ["M9", 620.380, 31.521], ["M9", 620.380, 33.550], ["M9", 620.380, 116.948], ["M9", 620.380, 119.011], ["M9", 620.380, 121.074], ["M9", 620.380, 123.138], ["M9", 620.380, 125.201], ["M9", 620.380, 127.264], ["M9", 620.380, 129.327], ["M9", 620.380, 131.390], ["M9", 620.380, 133.454], ["M9", 615.180, 15.281], ["M9", 615.180, 17.311], ["M9", 615.180, 19.341], ["M9", 615.180, 21.371], ["M9", 615.180, 23.401], ["M9", 615.180, 25.431], ["M9", 615.180, 27.461], ["M9", 615.180, 29.491], ["M9", 615.180, 31.521], ["M9", 615.180, 33.550], ["M9", 615.180, 116.948], ["M9", 615.180, 119.011], ["M9", 615.180, 121.074], ["M9", 615.180, 123.138], ["M9", 615.180, 125.201], ["M9", 615.180, 127.264], ["M9", 615.180, 129.327], ["M9", 615.180, 131.390], ["M9", 615.180, 133.454], ["M9", 583.980, 66.000], ["M9", 583.980, 68.000], ["M9", 583.980, 70.000], ["M9", 583.980, 72.000], ["M9", 583.980, 74.000], ["M9", 583.980, 76.000], ["M9", 583.980, 78.000], ["M9", 583.980, 80.000], ["M9", 583.980, 82.000], ["M9", 583.980, 84.000], ["M9", 578.780, 66.000], ["M9", 578.780, 68.000], ["M9", 578.780, 70.000], ["M9", 578.780, 72.000], ["M9", 578.780, 74.000], ["M9", 578.780, 76.000], ["M9", 578.780, 78.000], ["M9", 578.780, 80.000], ["M9", 578.780, 82.000], ["M9", 578.780, 84.000], ["M9", 573.580, 66.000], ["M9", 573.580, 68.000], ["M9", 573.580, 70.000], ["M9", 573.580, 72.000], ["M9", 573.580, 74.000], ["M9", 573.580, 76.000], ["M9", 573.580, 78.000], ["M9", 573.580, 80.000], ["M9", 573.580, 82.000], ["M9", 573.580, 84.000], ["M9", 568.380, 66.000], ["M9", 568.380, 68.000], ["M9", 568.380, 70.000], ["M9", 568.380, 72.000], ["M9", 568.380, 74.000], ["M9", 568.380, 76.000], ["M9", 568.380, 78.000], ["M9", 568.380, 80.000], ["M9", 568.380, 82.000], ["M9", 568.380, 84.000], ["M9", 531.980, 15.281], ["M9", 531.980, 17.311], ["M9", 531.980, 19.341], ["M9", 531.980, 21.371], ["M9", 531.980, 23.401], ["M9", 531.980, 25.431], ["M9", 531.980, 27.461], ["M9", 531.980, 29.491], ["M9", 531.980, 31.521], ["M9", 531.980, 33.550], ["M9", 531.980, 116.948], ["M9", 531.980, 119.011], ["M9", 531.980, 121.074], ["M9", 531.980, 123.138], ["M9", 531.980, 125.201], ["M9", 531.980, 127.264], ["M9", 531.980, 129.327], ["M9", 531.980, 131.390], ["M9", 531.980, 133.454], ["M9", 526.780, 15.281], ["M9", 526.780, 17.311], ["M9", 526.780, 19.341], ["M9", 526.780, 21.371], ["M9", 526.780, 23.401], ["M9", 526.780, 25.431], ["M9", 526.780, 27.461], ["M9", 526.780, 29.491], ["M9", 526.780, 31.521], ["M9", 526.780, 33.550], ["M9", 526.780, 116.948], ["M9", 526.780, 119.011], ["M9", 526.780, 121.074], ["M9", 526.780, 123.138], ["M9", 526.780, 125.201], ["M9", 526.780, 127.264], ["M9", 526.780, 129.327], ["M9", 526.780, 131.390], ["M9", 526.780, 133.454], ["M9", 521.580, 15.281], ["M9", 521.580, 17.311], ["M9", 521.580, 19.341], ["M9", 521.580, 21.371], ["M9", 521.580, 23.401], ["M9", 521.580, 25.431], ["M9", 521.580, 27.461], ["M9", 521.580, 29.491], ["M9", 521.580, 31.521], ["M9", 521.580, 33.550], ["M9", 521.580, 116.948], ["M9", 521.580, 119.011], ["M9", 521.580, 121.074], ["M9", 521.580, 123.138], ["M9", 521.580, 125.201], ["M9", 521.580, 127.264], ["M9", 521.580, 129.327], ["M9", 521.580, 131.390], ["M9", 521.580, 133.454], ["M9", 516.380, 15.281], ["M9", 516.380, 17.311], ["M9", 516.380, 19.341], ["M9", 516.380, 21.371], ["M9", 516.380, 23.401], ["M9", 516.380, 25.431], ["M9", 516.380, 27.461], ["M9", 516.380, 29.491], ["M9", 516.380, 31.521], ["M9", 516.380, 33.550], ["M9", 516.380, 116.948], ["M9", 516.380, 119.011], ["M9", 516.380, 121.074], ["M9", 516.380, 123.138], ["M9", 516.380, 125.201], ["M9", 516.380, 127.264], ["M9", 516.380, 129.327], ["M9", 516.380, 131.390], ["M9", 516.380, 133.454], ["M9", 479.980, 66.000], ["M9", 479.980, 68.000], ["M9", 479.980, 70.000], ["M9", 479.980, 72.000], ["M9", 479.980, 74.000], ["M9", 479.980, 76.000], ["M9", 479.980, 78.000], ["M9", 479.980, 80.000], ["M9", 479.980, 82.000], ["M9", 479.980, 84.000], ["M9", 474.780, 66.000], ["M9", 474.780, 68.000], ["M9", 474.780, 70.000], ["M9", 474.780, 72.000], ["M9", 474.780, 74.000], ["M9", 474.780, 76.000], ["M9", 474.780, 78.000], ["M9", 474.780, 80.000], ["M9", 474.780, 82.000], ["M9", 474.780, 84.000], ["M9", 469.580, 66.000], ["M9", 469.580, 68.000], ["M9", 469.580, 70.000], ["M9", 469.580, 72.000], ["M9", 469.580, 74.000], ["M9", 469.580, 76.000], ["M9", 469.580, 78.000], ["M9", 469.580, 80.000], ["M9", 469.580, 82.000], ["M9", 469.580, 84.000], ["M9", 433.180, 15.281], ["M9", 433.180, 17.311], ["M9", 433.180, 19.341], ["M9", 433.180, 21.371], ["M9", 433.180, 23.401], ["M9", 433.180, 25.431], ["M9", 433.180, 27.461], ["M9", 433.180, 29.491], ["M9", 433.180, 31.521], ["M9", 433.180, 33.550], ["M9", 433.180, 116.948], ["M9", 433.180, 119.011], ["M9", 433.180, 121.074], ["M9", 433.180, 123.138], ["M9", 433.180, 125.201], ["M9", 433.180, 127.264], ["M9", 433.180, 129.327], ["M9", 433.180, 131.390], ["M9", 433.180, 133.454], ["M9", 427.980, 15.281], ["M9", 427.980, 17.311], ["M9", 427.980, 19.341], ["M9", 427.980, 21.371], ["M9", 427.980, 23.401], ["M9", 427.980, 25.431], ["M9", 427.980, 27.461], ["M9", 427.980, 29.491], ["M9", 427.980, 31.521], ["M9", 427.980, 33.550], ["M9", 427.980, 116.948], ["M9", 427.980, 119.011], ["M9", 427.980, 121.074], ["M9", 427.980, 123.138], ["M9", 427.980, 125.201], ["M9", 427.980, 127.264], ["M9", 427.980, 129.327], ["M9", 427.980, 131.390], ["M9", 427.980, 133.454], ["M9", 422.780, 15.281], ["M9", 422.780, 17.311], ["M9", 422.780, 19.341], ["M9", 422.780, 21.371], ["M9", 422.780, 23.401], ["M9", 422.780, 25.431], ["M9", 422.780, 27.461], ["M9", 422.780, 29.491], ["M9", 422.780, 31.521], ["M9", 422.780, 33.550], ["M9", 422.780, 116.948], ["M9", 422.780, 119.011], ["M9", 422.780, 121.074], ["M9", 422.780, 123.138], ["M9", 422.780, 125.201], ["M9", 422.780, 127.264], ["M9", 422.780, 129.327], ["M9", 422.780, 131.390], ["M9", 422.780, 133.454], ["M9", 417.580, 15.281], ["M9", 417.580, 17.311], ["M9", 417.580, 19.341], ["M9", 417.580, 21.371], ["M9", 417.580, 23.401], ["M9", 417.580, 25.431], ["M9", 417.580, 27.461], ["M9", 417.580, 29.491], ["M9", 417.580, 31.521], ["M9", 417.580, 33.550], ["M9", 417.580, 116.948], ["M9", 417.580, 119.011], ["M9", 417.580, 121.074], ["M9", 417.580, 123.138], ["M9", 417.580, 125.201], ["M9", 417.580, 127.264], ["M9", 417.580, 129.327], ["M9", 417.580, 131.390], ["M9", 417.580, 133.454], ["M9", 381.180, 66.000], ["M9", 381.180, 68.000], ["M9", 381.180, 70.000], ["M9", 381.180, 72.000], ["M9", 381.180, 74.000], ["M9", 381.180, 76.000], ["M9", 381.180, 78.000], ["M9", 381.180, 80.000], ["M9", 381.180, 82.000], ["M9", 381.180, 84.000], ["M9", 375.980, 66.000], ["M9", 375.980, 68.000], ["M9", 375.980, 70.000], ["M9", 375.980, 72.000], ["M9", 375.980, 74.000], ["M9", 375.980, 76.000], ["M9", 375.980, 78.000], ["M9", 375.980, 80.000], ["M9", 375.980, 82.000], ["M9", 375.980, 84.000], ["M9", 370.780, 66.000], ["M9", 370.780, 68.000], ["M9", 370.780, 70.000], ["M9", 370.780, 72.000], ["M9", 370.780, 74.000], ["M9", 370.780, 76.000], ["M9", 370.780, 78.000], ["M9", 370.780, 80.000], ["M9", 370.780, 82.000], ["M9", 370.780, 84.000], ["M9", 365.580, 66.000], ["M9", 365.580, 68.000], ["M9", 365.580, 70.000], ["M9", 365.580, 72.000], ["M9", 365.580, 74.000], ["M9", 365.580, 76.000], ["M9", 365.580, 78.000], ["M9", 365.580, 80.000], ["M9", 365.580, 82.000], ["M9", 365.580, 84.000], ["M9", 334.380, 15.281], ["M9", 334.380, 17.311], ["M9", 334.380, 19.341], ["M9", 334.380, 21.371], ["M9", 334.380, 23.401], ["M9", 334.380, 25.431], ["M9", 334.380, 27.461], ["M9", 334.380, 29.491], ["M9", 334.380, 31.521], ["M9", 334.380, 33.550], ["M9", 334.380, 116.948], ["M9", 334.380, 119.011], ["M9", 334.380, 121.074], ["M9", 334.380, 123.138], ["M9", 334.380, 125.201], ["M9", 334.380, 127.264], ["M9", 334.380, 129.327], ["M9", 334.380, 131.390], ["M9", 334.380, 133.454], ["M9", 329.180, 15.281], ["M9", 329.180, 17.311], ["M9", 329.180, 19.341], ["M9", 329.180, 21.371], ["M9", 329.180, 23.401], ["M9", 329.180, 25.431], ["M9", 329.180, 27.461], ["M9", 329.180, 29.491], ["M9", 329.180, 31.521], ["M9", 329.180, 33.550], ["M9", 329.180, 116.948], ["M9", 329.180, 119.011], ["M9", 329.180, 121.074], ["M9", 329.180, 123.138], ["M9", 329.180, 125.201], ["M9", 329.180, 127.264], ["M9", 329.180, 129.327], ["M9", 329.180, 131.390], ["M9", 329.180, 133.454], ["M9", 323.980, 15.281], ["M9", 323.980, 17.311], ["M9", 323.980, 19.341], ["M9", 323.980, 21.371], ["M9", 323.980, 23.401], ["M9", 323.980, 25.431], ["M9", 323.980, 27.461], ["M9", 323.980, 29.491], ["M9", 323.980, 31.521], ["M9", 323.980, 33.550], ["M9", 323.980, 116.948], ["M9", 323.980, 119.011], ["M9", 323.980, 121.074], ["M9", 323.980, 123.138], ["M9", 323.980, 125.201], ["M9", 323.980, 127.264], ["M9", 323.980, 129.327], ["M9", 323.980, 131.390], ["M9", 323.980, 133.454], ["M9", 318.780, 15.281], ["M9", 318.780, 17.311], ["M9", 318.780, 19.341], ["M9", 318.780, 21.371], ["M9", 318.780, 23.401], ["M9", 318.780, 25.431], ["M9", 318.780, 27.461], ["M9", 318.780, 29.491], ["M9", 318.780, 31.521], ["M9", 318.780, 33.550], ["M9", 318.780, 116.948], ["M9", 318.780, 119.011], ["M9", 318.780, 121.074], ["M9", 318.780, 123.138], ["M9", 318.780, 125.201], ["M9", 318.780, 127.264], ["M9", 318.780, 129.327], ["M9", 318.780, 131.390], ["M9", 318.780, 133.454], ["M9", 282.380, 66.000], ["M9", 282.380, 68.000], ["M9", 282.380, 70.000], ["M9", 282.380, 72.000], ["M9", 282.380, 74.000], ["M9", 282.380, 76.000], ["M9", 282.380, 78.000], ["M9", 282.380, 80.000], ["M9", 282.380, 82.000], ["M9", 282.380, 84.000], ["M9", 277.180, 66.000], ["M9", 277.180, 68.000], ["M9", 277.180, 70.000], ["M9", 277.180, 72.000], ["M9", 277.180, 74.000], ["M9", 277.180, 76.000], ["M9", 277.180, 78.000], ["M9", 277.180, 80.000], ["M9", 277.180, 82.000], ["M9", 277.180, 84.000], ["M9", 271.980, 66.000], ["M9", 271.980, 68.000], ["M9", 271.980, 70.000], ["M9", 271.980, 72.000], ["M9", 271.980, 74.000], ["M9", 271.980, 76.000], ["M9", 271.980, 78.000], ["M9", 271.980, 80.000], ["M9", 271.980, 82.000], ["M9", 271.980, 84.000], ["M9", 266.780, 66.000], ["M9", 266.780, 68.000], ["M9", 266.780, 70.000], ["M9", 266.780, 72.000], ["M9", 266.780, 74.000], ["M9", 266.780, 76.000], ["M9", 266.780, 78.000], ["M9", 266.780, 80.000], ["M9", 266.780, 82.000], ["M9", 266.780, 84.000], ["M9", 230.380, 15.281], ["M9", 230.380, 17.311], ["M9", 230.380, 19.341], ["M9", 230.380, 21.371], ["M9", 230.380, 23.401], ["M9", 230.380, 25.431], ["M9", 230.380, 27.461], ["M9", 230.380, 29.491], ["M9", 230.380, 31.521], ["M9", 230.380, 33.550], ["M9", 230.380, 116.948], ["M9", 230.380, 119.011], ["M9", 230.380, 121.074], ["M9", 230.380, 123.138], ["M9", 230.380, 125.201], ["M9", 230.380, 127.264], ["M9", 230.380, 129.327], ["M9", 230.380, 131.390], ["M9", 230.380, 133.454], ["M9", 225.180, 15.281], ["M9", 225.180, 17.311], ["M9", 225.180, 19.341], ["M9", 225.180, 21.371], ["M9", 225.180, 23.401], ["M9", 225.180, 25.431], ["M9", 225.180, 27.461], ["M9", 225.180, 29.491], ["M9", 225.180, 31.521], ["M9", 225.180, 33.550], ["M9", 225.180, 116.948], ["M9", 225.180, 119.011], ["M9", 225.180, 121.074], ["M9", 225.180, 123.138], ["M9", 225.180, 125.201], ["M9", 225.180, 127.264], ["M9", 225.180, 129.327], ["M9", 225.180, 131.390], ["M9", 225.180, 133.454], ["M9", 219.980, 15.281], ["M9", 219.980, 17.311], ["M9", 219.980, 19.341], ["M9", 219.980, 21.371], ["M9", 219.980, 23.401], ["M9", 219.980, 25.431], ["M9", 219.980, 27.461], ["M9", 219.980, 29.491], ["M9", 219.980, 31.521], ["M9", 219.980, 33.550], ["M9", 219.980, 116.948], ["M9", 219.980, 119.011], ["M9", 219.980, 121.074], ["M9", 219.980, 123.138], ["M9", 219.980, 125.201], ["M9", 219.980, 127.264], ["M9", 219.980, 129.327], ["M9", 219.980, 131.390], ["M9", 219.980, 133.454], ["M9", 183.580, 66.000], ["M9", 183.580, 68.000], ["M9", 183.580, 70.000], ["M9", 183.580, 72.000], ["M9", 183.580, 74.000], ["M9", 183.580, 76.000], ["M9", 183.580, 78.000], ["M9", 183.580, 80.000], ["M9", 183.580, 82.000], ["M9", 183.580, 84.000], ["M9", 178.380, 66.000], ["M9", 178.380, 68.000], ["M9", 178.380, 70.000], ["M9", 178.380, 72.000], ["M9", 178.380, 74.000], ["M9", 178.380, 76.000], ["M9", 178.380, 78.000], ["M9", 178.380, 80.000], ["M9", 178.380, 82.000], ["M9", 178.380, 84.000], ["M9", 173.180, 66.000], ["M9", 173.180, 68.000], ["M9", 173.180, 70.000], ["M9", 173.180, 72.000], ["M9", 173.180, 74.000], ["M9", 173.180, 76.000], ["M9", 173.180, 78.000], ["M9", 173.180, 80.000], ["M9", 173.180, 82.000], ["M9", 173.180, 84.000], ["M9", 167.980, 66.000], ["M9", 167.980, 68.000], ["M9", 167.980, 70.000], ["M9", 167.980, 72.000], ["M9", 167.980, 74.000], ["M9", 167.980, 76.000], ["M9", 167.980, 78.000], ["M9", 167.980, 80.000], ["M9", 167.980, 82.000], ["M9", 167.980, 84.000], ["M9", 131.580, 15.281], ["M9", 131.580, 17.311], ["M9", 131.580, 19.341], ["M9", 131.580, 21.371], ["M9", 131.580, 23.401], ["M9", 131.580, 25.431], ["M9", 131.580, 27.461], ["M9", 131.580, 29.491], ["M9", 131.580, 31.521], ["M9", 131.580, 33.550], ["M9", 131.580, 116.948], ["M9", 131.580, 119.011], ["M9", 131.580, 121.074], ["M9", 131.580, 123.138], ["M9", 131.580, 125.201], ["M9", 131.580, 127.264], ["M9", 131.580, 129.327], ["M9", 131.580, 131.390], ["M9", 131.580, 133.454], ["M9", 126.380, 15.281], ["M9", 126.380, 17.311], ["M9", 126.380, 19.341], ["M9", 126.380, 21.371], ["M9", 126.380, 23.401], ["M9", 126.380, 25.431], ["M9", 126.380, 27.461], ["M9", 126.380, 29.491], ["M9", 126.380, 31.521], ["M9", 126.380, 33.550], ["M9", 126.380, 116.948], ["M9", 126.380, 119.011], ["M9", 126.380, 121.074], ["M9", 126.380, 123.138], ["M9", 126.380, 125.201], ["M9", 126.380, 127.264], ["M9", 126.380, 129.327], ["M9", 126.380, 131.390], ["M9", 126.380, 133.454], ["M9", 121.180, 15.281], ["M9", 121.180, 17.311], ["M9", 121.180, 19.341], ["M9", 121.180, 21.371], ["M9", 121.180, 23.401], ["M9", 121.180, 25.431], ["M9", 121.180, 27.461], ["M9", 121.180, 29.491], ["M9", 121.180, 31.521], ["M9", 121.180, 33.550], ["M9", 121.180, 116.948], ["M9", 121.180, 119.011], ["M9", 121.180, 121.074], ["M9", 121.180, 123.138], ["M9", 121.180, 125.201], ["M9", 121.180, 127.264], ["M9", 121.180, 129.327], ["M9", 121.180, 131.390], ["M9", 121.180, 133.454], ["M9", 115.980, 15.281], ["M9", 115.980, 17.311], ["M9", 115.980, 19.341], ["M9", 115.980, 21.371], ["M9", 115.980, 23.401], ["M9", 115.980, 25.431], ["M9", 115.980, 27.461], ["M9", 115.980, 29.491], ["M9", 115.980, 31.521], ["M9", 115.980, 33.550], ["M9", 115.980, 116.948], ["M9", 115.980, 119.011], ["M9", 115.980, 121.074], ["M9", 115.980, 123.138], ["M9", 115.980, 125.201], ["M9", 115.980, 127.264], ["M9", 115.980, 129.327], ["M9", 115.980, 131.390], ["M9", 115.980, 133.454], ["M9", 84.780, 66.000], ["M9", 84.780, 68.000], ["M9", 84.780, 70.000], ["M9", 84.780, 72.000], ["M9", 84.780, 74.000], ["M9", 84.780, 76.000], ["M9", 84.780, 78.000], ["M9", 84.780, 80.000], ["M9", 84.780, 82.000], ["M9", 84.780, 84.000], ["M9", 79.580, 66.000], ["M9", 79.580, 68.000], ["M9", 79.580, 70.000], ["M9", 79.580, 72.000], ["M9", 79.580, 74.000], ["M9", 79.580, 76.000], ["M9", 79.580, 78.000], ["M9", 79.580, 80.000], ["M9", 79.580, 82.000], ["M9", 79.580, 84.000], ["M9", 74.380, 66.000], ["M9", 74.380, 68.000], ["M9", 74.380, 70.000], ["M9", 74.380, 72.000], ["M9", 74.380, 74.000], ["M9", 74.380, 76.000], ["M9", 74.380, 78.000], ["M9", 74.380, 80.000], ["M9", 74.380, 82.000], ["M9", 74.380, 84.000], ["M9", 69.180, 66.000], ["M9", 69.180, 68.000], ["M9", 69.180, 70.000], ["M9", 69.180, 72.000], ["M9", 69.180, 74.000], ["M9", 69.180, 76.000], ["M9", 69.180, 78.000], ["M9", 69.180, 80.000], ["M9", 69.180, 82.000], ["M9", 69.180, 84.000], ["M9", 32.780, 15.281], ["M9", 32.780, 17.311], ["M9", 32.780, 19.341], ["M9", 32.780, 21.371], ["M9", 32.780, 23.401], ["M9", 32.780, 25.431], ["M9", 32.780, 27.461], ["M9", 32.780, 29.491], ["M9", 32.780, 31.521], ["M9", 32.780, 33.550], ["M9", 32.780, 116.948], ["M9", 32.780, 119.011], ["M9", 32.780, 121.074], ["M9", 32.780, 123.138], ["M9", 32.780, 125.201], ["M9", 32.780, 127.264], ["M9", 32.780, 129.327], ["M9", 32.780, 131.390], ["M9", 32.780, 133.454], ["M9", 27.580, 15.281], ["M9", 27.580, 17.311], ["M9", 27.580, 19.341], ["M9", 27.580, 21.371], ["M9", 27.580, 23.401], ["M9", 27.580, 25.431], ["M9", 27.580, 27.461], ["M9", 27.580, 29.491], ["M9", 27.580, 31.521], ["M9", 27.580, 33.550], ["M9", 27.580, 116.948], ["M9", 27.580, 119.011], ["M9", 27.580, 121.074], ["M9", 27.580, 123.138], ["M9", 27.580, 125.201], ["M9", 27.580, 127.264], ["M9", 27.580, 129.327], ["M9", 27.580, 131.390], ["M9", 27.580, 133.454], ["M9", 22.380, 15.281], ["M9", 22.380, 17.311], ["M9", 22.380, 19.341], ["M9", 22.380, 21.371], ["M9", 22.380, 23.401], ["M9", 22.380, 25.431], ["M9", 22.380, 27.461], ["M9", 22.380, 29.491], ["M9", 22.380, 31.521], ["M9", 22.380, 33.550], ["M9", 22.380, 116.948], ["M9", 22.380, 119.011], ["M9", 22.380, 121.074], ["M9", 22.380, 123.138], ["M9", 22.380, 125.201], ["M9", 22.380, 127.264], ["M9", 22.380, 129.327], ["M9", 22.380, 131.390], ["M9", 22.380, 133.454], ["M9", 17.180, 15.281], ["M9", 17.180, 17.311], ["M9", 17.180, 19.341], ["M9", 17.180, 21.371], ["M9", 17.180, 23.401], ["M9", 17.180, 25.431], ["M9", 17.180, 27.461], ["M9", 17.180, 29.491], ["M9", 17.180, 31.521], ["M9", 17.180, 33.550], ["M9", 17.180, 116.948], ["M9", 17.180, 119.011], ["M9", 17.180, 121.074], ["M9", 17.180, 123.138], ["M9", 17.180, 125.201], ["M9", 17.180, 127.264], ["M9", 17.180, 129.327], ["M9", 17.180, 131.390], ["M9", 17.180, 133.454]]
sources.VSS = [["M9", 784.180, 15.504], ["M9", 784.180, 17.525], ["M9", 784.180, 19.545], ["M9", 784.180, 21.566], ["M9", 784.180, 23.587], ["M9", 784.180, 25.607], ["M9", 784.180, 27.628], ["M9", 784.180, 29.649], ["M9", 784.180, 31.669], ["M9", 784.180, 33.690], ["M9", 784.180, 116.100], ["M9", 784.180, 118.107], ["M9", 784.180, 120.113], ["M9", 784.180, 122.120], ["M9", 784.180, 124.127], ["M9", 784.180, 126.133], ["M9", 784.180, 128.140], ["M9", 784.180, 130.147], ["M9", 784.180, 132.153], ["M9", 784.180, 134.160], ["M9", 778.980, 15.504], ["M9", 778.980, 17.525], ["M9", 778.980, 19.545], ["M9", 778.980, 21.566], ["M9", 778.980, 23.587], ["M9", 778.980, 25.607], ["M9", 778.980, 27.628], ["M9", 778.980, 29.649], ["M9", 778.980, 31.669], ["M9", 778.980, 33.690], ["M9", 778.980, 116.100], ["M9", 778.980, 118.107], ["M9", 778.980, 120.113], ["M9", 778.980, 122.120], ["M9", 778.980, 124.127], ["M9", 778.980, 126.133], ["M9", 778.980, 128.140], ["M9", 778.980, 130.147], ["M9", 778.980, 132.153], ["M9", 778.980, 134.160], ["M9", 773.780, 15.504], ["M9", 773.780, 17.525], ["M9", 773.780, 19.545], ["M9", 773.780, 21.566], ["M9", 773.780, 23.587], ["M9", 773.780, 25.607], ["M9", 773.780, 27.628], ["M9", 773.780, 29.649], ["M9", 773.780, 31.669], ["M9", 773.780, 33.690], ["M9", 773.780, 116.100], ["M9", 773.780, 118.107], ["M9", 773.780, 120.113], ["M9", 773.780, 122.120], ["M9", 773.780, 124.127], ["M9", 773.780, 126.133], ["M9", 773.780, 128.140], ["M9", 773.780, 130.147], ["M9", 773.780, 132.153], ["M9", 773.780, 134.160], ["M9", 768.580, 15.504], ["M9", 768.580, 17.525], ["M9", 768.580, 19.545], ["M9", 768.580, 21.566], ["M9", 768.580, 23.587], ["M9", 768.580, 25.607], ["M9", 768.580, 27.628], ["M9", 768.580, 29.649], ["M9", 768.580, 31.669], ["M9", 768.580, 33.690], ["M9", 768.580, 116.100], ["M9", 768.580, 118.107], ["M9", 768.580, 120.113], ["M9", 768.580, 122.120], ["M9", 768.580, 124.127], ["M9", 768.580, 126.133], ["M9", 768.580, 128.140], ["M9", 768.580, 130.147], ["M9", 768.580, 132.153], ["M9", 768.580, 134.160], ["M9", 732.180, 66.000], ["M9", 732.180, 68.000], ["M9", 732.180, 70.000], ["M9", 732.180, 72.000], ["M9", 732.180, 74.000], ["M9", 732.180, 76.000], ["M9", 732.180, 78.000], ["M9", 732.180, 80.000], ["M9", 732.180, 82.000], ["M9", 732.180, 84.000], ["M9", 726.980, 66.000], ["M9", 726.980, 68.000], ["M9", 726.980, 70.000], ["M9", 726.980, 72.000], ["M9", 726.980, 74.000], ["M9", 726.980, 76.000], ["M9", 726.980, 78.000], ["M9", 726.980, 80.000], ["M9", 726.980, 82.000], ["M9", 726.980, 84.000], ["M9", 721.780, 66.000], ["M9", 721.780, 68.000], ["M9", 721.780, 70.000], ["M9", 721.780, 72.000], ["M9", 721.780, 74.000], ["M9", 721.780, 76.000], ["M9", 721.780, 78.000], ["M9", 721.780, 80.000], ["M9", 721.780, 82.000], ["M9", 721.780, 84.000], ["M9", 716.580, 66.000], ["M9", 716.580, 68.000], ["M9", 716.580, 70.000], ["M9", 716.580, 72.000], ["M9", 716.580, 74.000], ["M9", 716.580, 76.000], ["M9", 716.580, 78.000], ["M9", 716.580, 80.000], ["M9", 716.580, 82.000], ["M9", 716.580, 84.000], ["M9", 680.180, 15.504], ["M9", 680.180, 17.525], ["M9", 680.180, 19.545], ["M9", 680.180, 21.566], ["M9", 680.180, 23.587], ["M9", 680.180, 25.607], ["M9", 680.180, 27.628], ["M9", 680.180, 29.649], ["M9", 680.180, 31.669], ["M9", 680.180, 33.690], ["M9", 680.180, 116.100], ["M9", 680.180, 118.107], ["M9", 680.180, 120.113], ["M9", 680.180, 122.120], ["M9", 680.180, 124.127], ["M9", 680.180, 126.133], ["M9", 680.180, 128.140], ["M9", 680.180, 130.147], ["M9", 680.180, 132.153], ["M9", 680.180, 134.160], ["M9", 674.980, 15.504], ["M9", 674.980, 17.525], ["M9", 674.980, 19.545], ["M9", 674.980, 21.566], ["M9", 674.980, 23.587], ["M9", 674.980, 25.607], ["M9", 674.980, 27.628], ["M9", 674.980, 29.649], ["M9", 674.980, 31.669], ["M9", 674.980, 33.690], ["M9", 674.980, 116.100], ["M9", 674.980, 118.107], ["M9", 674.980, 120.113], ["M9", 674.980, 122.120], ["M9", 674.980, 124.127], ["M9", 674.980, 126.133], ["M9", 674.980, 128.140], ["M9", 674.980, 130.147], ["M9", 674.980, 132.153], ["M9", 674.980, 134.160], ["M9", 669.780, 15.504], ["M9", 669.780, 17.525], ["M9", 669.780, 19.545], ["M9", 669.780, 21.566], ["M9", 669.780, 23.587], ["M9", 669.780, 25.607], ["M9", 669.780, 27.628], ["M9", 669.780, 29.649], ["M9", 669.780, 31.669], ["M9", 669.780, 33.690], ["M9", 669.780, 116.100], ["M9", 669.780, 118.107], ["M9", 669.780, 120.113], ["M9", 669.780, 122.120], ["M9", 669.780, 124.127], ["M9", 669.780, 126.133], ["M9", 669.780, 128.140], ["M9", 669.780, 130.147], ["M9", 669.780, 132.153], ["M9", 669.780, 134.160], ["M9", 633.380, 66.000], ["M9", 633.380, 68.000], ["M9", 633.380, 70.000], ["M9", 633.380, 72.000], ["M9", 633.380, 74.000], ["M9", 633.380, 76.000], ["M9", 633.380, 78.000], ["M9", 633.380, 80.000], ["M9", 633.380, 82.000], ["M9", 633.380, 84.000], ["M9", 628.180, 66.000], ["M9", 628.180, 68.000], ["M9", 628.180, 70.000], ["M9", 628.180, 72.000], ["M9", 628.180, 74.000], ["M9", 628.180, 76.000], ["M9", 628.180, 78.000], ["M9", 628.180, 80.000], ["M9", 628.180, 82.000], ["M9", 628.180, 84.000], ["M9", 622.980, 66.000], ["M9", 622.980, 68.000], ["M9", 622.980, 70.000], ["M9", 622.980, 72.000], ["M9", 622.980, 74.000], ["M9", 622.980, 76.000], ["M9", 622.980, 78.000], ["M9", 622.980, 80.000], ["M9", 622.980, 82.000], ["M9", 622.980, 84.000], ["M9", 617.780, 66.000], ["M9", 617.780, 68.000], ["M9", 617.780, 70.000], ["M9", 617.780, 72.000], ["M9", 617.780, 74.000], ["M9", 617.780, 76.000], ["M9", 617.780, 78.000], ["M9", 617.780, 80.000], ["M9", 617.780, 82.000], ["M9", 617.780, 84.000], ["M9", 581.380, 15.504], ["M9", 581.380, 17.525], ["M9", 581.380, 19.545], ["M9", 581.380, 21.566], ["M9", 581.380, 23.587], ["M9", 581.380, 25.607], ["M9", 581.380, 27.628], ["M9", 581.380, 29.649], ["M9", 581.380, 31.669], ["M9", 581.380, 33.690], ["M9", 581.380, 116.100], ["M9", 581.380, 118.107], ["M9", 581.380, 120.113], ["M9", 581.380, 122.120], ["M9", 581.380, 124.127], ["M9", 581.380, 126.133], ["M9", 581.380, 128.140], ["M9", 581.380, 130.147], ["M9", 581.380, 132.153], ["M9", 581.380, 134.160], ["M9", 576.180, 15.504], ["M9", 576.180, 17.525], ["M9", 576.180, 19.545], ["M9", 576.180, 21.566], ["M9", 576.180, 23.587], ["M9", 576.180, 25.607], ["M9", 576.180, 27.628], ["M9", 576.180, 29.649], ["M9", 576.180, 31.669], ["M9", 576.180, 33.690], ["M9", 576.180, 116.100], ["M9", 576.180, 118.107], ["M9", 576.180, 120.113], ["M9", 576.180, 122.120], ["M9", 576.180, 124.127], ["M9", 576.180, 126.133], ["M9", 576.180, 128.140], ["M9", 576.180, 130.147], ["M9", 576.180, 132.153], ["M9", 576.180, 134.160], ["M9", 570.980, 15.504], ["M9", 570.980, 17.525], ["M9", 570.980, 19.545], ["M9", 570.980, 21.566], ["M9", 570.980, 23.587], ["M9", 570.980, 25.607], ["M9", 570.980, 27.628], ["M9", 570.980, 29.649], ["M9", 570.980, 31.669], ["M9", 570.980, 33.690], ["M9", 570.980, 116.100], ["M9", 570.980, 118.107], ["M9", 570.980, 120.113], ["M9", 570.980, 122.120], ["M9", 570.980, 124.127], ["M9", 570.980, 126.133], ["M9", 570.980, 128.140], ["M9", 570.980, 130.147], ["M9", 570.980, 132.153], ["M9", 570.980, 134.160], ["M9", 565.780, 15.504], ["M9", 565.780, 17.525], ["M9", 565.780, 19.545], ["M9", 565.780, 21.566], ["M9", 565.780, 23.587], ["M9", 565.780, 25.607], ["M9", 565.780, 27.628], ["M9", 565.780, 29.649], ["M9", 565.780, 31.669], ["M9", 565.780, 33.690], ["M9", 565.780, 116.100], ["M9", 565.780, 118.107], ["M9", 565.780, 120.113], ["M9", 565.780, 122.120], ["M9", 565.780, 124.127], ["M9", 565.780, 126.133], ["M9", 565.780, 128.140], ["M9", 565.780, 130.147], ["M9", 565.780, 132.153], ["M9", 565.780, 134.160], ["M9", 534.580, 66.000], ["M9", 534.580, 68.000], ["M9", 534.580, 70.000], ["M9", 534.580, 72.000], ["M9", 534.580, 74.000], ["M9", 534.580, 76.000], ["M9", 534.580, 78.000], ["M9", 534.580, 80.000], ["M9", 534.580, 82.000], ["M9", 534.580, 84.000], ["M9", 529.380, 66.000], ["M9", 529.380, 68.000], ["M9", 529.380, 70.000], ["M9", 529.380, 72.000], ["M9", 529.380, 74.000], ["M9", 529.380, 76.000], ["M9", 529.380, 78.000], ["M9", 529.380, 80.000], ["M9", 529.380, 82.000], ["M9", 529.380, 84.000], ["M9", 524.180, 66.000], ["M9", 524.180, 68.000], ["M9", 524.180, 70.000], ["M9", 524.180, 72.000], ["M9", 524.180, 74.000], ["M9", 524.180, 76.000], ["M9", 524.180, 78.000], ["M9", 524.180, 80.000], ["M9", 524.180, 82.000], ["M9", 524.180, 84.000], ["M9", 518.980, 66.000], ["M9", 518.980, 68.000], ["M9", 518.980, 70.000], ["M9", 518.980, 72.000], ["M9", 518.980, 74.000], ["M9", 518.980, 76.000], ["M9", 518.980, 78.000], ["M9", 518.980, 80.000], ["M9", 518.980, 82.000], ["M9", 518.980, 84.000], ["M9", 482.580, 15.504], ["M9", 482.580, 17.525], ["M9", 482.580, 19.545], ["M9", 482.580, 21.566], ["M9", 482.580, 23.587], ["M9", 482.580, 25.607], ["M9", 482.580, 27.628], ["M9", 482.580, 29.649], ["M9", 482.580, 31.669], ["M9", 482.580, 33.690], ["M9", 482.580, 116.100], ["M9", 482.580, 118.107], ["M9", 482.580, 120.113], ["M9", 482.580, 122.120], ["M9", 482.580, 124.127], ["M9", 482.580, 126.133], ["M9", 482.580, 128.140], ["M9", 482.580, 130.147], ["M9", 482.580, 132.153], ["M9", 482.580, 134.160], ["M9", 477.380, 15.504], ["M9", 477.380, 17.525], ["M9", 477.380, 19.545], ["M9", 477.380, 21.566], ["M9", 477.380, 23.587], ["M9", 477.380, 25.607], ["M9", 477.380, 27.628], ["M9", 477.380, 29.649], ["M9", 477.380, 31.669], ["M9", 477.380, 33.690], ["M9", 477.380, 116.100], ["M9", 477.380, 118.107], ["M9", 477.380, 120.113], ["M9", 477.380, 122.120], ["M9", 477.380, 124.127], ["M9", 477.380, 126.133], ["M9", 477.380, 128.140], ["M9", 477.380, 130.147], ["M9", 477.380, 132.153], ["M9", 477.380, 134.160], ["M9", 472.180, 15.504], ["M9", 472.180, 17.525], ["M9", 472.180, 19.545], ["M9", 472.180, 21.566], ["M9", 472.180, 23.587], ["M9", 472.180, 25.607], ["M9", 472.180, 27.628], ["M9", 472.180, 29.649], ["M9", 472.180, 31.669], ["M9", 472.180, 33.690], ["M9", 472.180, 116.100], ["M9", 472.180, 118.107], ["M9", 472.180, 120.113], ["M9", 472.180, 122.120], ["M9", 472.180, 124.127], ["M9", 472.180, 126.133], ["M9", 472.180, 128.140], ["M9", 472.180, 130.147], ["M9", 472.180, 132.153], ["M9", 472.180, 134.160], ["M9", 466.980, 15.504], ["M9", 466.980, 17.525], ["M9", 466.980, 19.545], ["M9", 466.980, 21.566], ["M9", 466.980, 23.587], ["M9", 466.980, 25.607], ["M9", 466.980, 27.628], ["M9", 466.980, 29.649], ["M9", 466.980, 31.669], ["M9", 466.980, 33.690], ["M9", 466.980, 116.100], ["M9", 466.980, 118.107], ["M9", 466.980, 120.113], ["M9", 466.980, 122.120], ["M9", 466.980, 124.127], ["M9", 466.980, 126.133], ["M9", 466.980, 128.140], ["M9", 466.980, 130.147], ["M9", 466.980, 132.153], ["M9", 466.980, 134.160], ["M9", 430.580, 66.000], ["M9", 430.580, 68.000], ["M9", 430.580, 70.000], ["M9", 430.580, 72.000], ["M9", 430.580, 74.000], ["M9", 430.580, 76.000], ["M9", 430.580, 78.000], ["M9", 430.580, 80.000], ["M9", 430.580, 82.000], ["M9", 430.580, 84.000], ["M9", 425.380, 66.000], ["M9", 425.380, 68.000], ["M9", 425.380, 70.000], ["M9", 425.380, 72.000], ["M9", 425.380, 74.000], ["M9", 425.380, 76.000], ["M9", 425.380, 78.000], ["M9", 425.380, 80.000], ["M9", 425.380, 82.000], ["M9", 425.380, 84.000], ["M9", 420.180, 66.000], ["M9", 420.180, 68.000], ["M9", 420.180, 70.000], ["M9", 420.180, 72.000], ["M9", 420.180, 74.000], ["M9", 420.180, 76.000], ["M9", 420.180, 78.000], ["M9", 420.180, 80.000], ["M9", 420.180, 82.000], ["M9", 420.180, 84.000], ["M9", 383.780, 15.504], ["M9", 383.780, 17.525], ["M9", 383.780, 19.545], ["M9", 383.780, 21.566], ["M9", 383.780, 23.587], ["M9", 383.780, 25.607], ["M9", 383.780, 27.628], ["M9", 383.780, 29.649], ["M9", 383.780, 31.669], ["M9", 383.780, 33.690], ["M9", 383.780, 116.100], ["M9", 383.780, 118.107], ["M9", 383.780, 120.113], ["M9", 383.780, 122.120], ["M9", 383.780, 124.127], ["M9", 383.780, 126.133], ["M9", 383.780, 128.140], ["M9", 383.780, 130.147], ["M9", 383.780, 132.153], ["M9", 383.780, 134.160], ["M9", 378.580, 15.504], ["M9", 378.580, 17.525], ["M9", 378.580, 19.545], ["M9", 378.580, 21.566], ["M9", 378.580, 23.587], ["M9", 378.580, 25.607], ["M9", 378.580, 27.628], ["M9", 378.580, 29.649], ["M9", 378.580, 31.669], ["M9", 378.580, 33.690], ["M9", 378.580, 116.100], ["M9", 378.580, 118.107], ["M9", 378.580, 120.113], ["M9", 378.580, 122.120], ["M9", 378.580, 124.127], ["M9", 378.580, 126.133], ["M9", 378.580, 128.140], ["M9", 378.580, 130.147], ["M9", 378.580, 132.153], ["M9", 378.580, 134.160], ["M9", 373.380, 15.504], ["M9", 373.380, 17.525], ["M9", 373.380, 19.545], ["M9", 373.380, 21.566], ["M9", 373.380, 23.587], ["M9", 373.380, 25.607], ["M9", 373.380, 27.628], ["M9", 373.380, 29.649], ["M9", 373.380, 31.669], ["M9", 373.380, 33.690], ["M9", 373.380, 116.100], ["M9", 373.380, 118.107], ["M9", 373.380, 120.113], ["M9", 373.380, 122.120], ["M9", 373.380, 124.127], ["M9", 373.380, 126.133], ["M9", 373.380, 128.140], ["M9", 373.380, 130.147], ["M9", 373.380, 132.153], ["M9", 373.380, 134.160], ["M9", 368.180, 15.504], ["M9", 368.180, 17.525], ["M9", 368.180, 19.545], ["M9", 368.180, 21.566], ["M9", 368.180, 23.587], ["M9", 368.180, 25.607], ["M9", 368.180, 27.628], ["M9", 368.180, 29.649], ["M9", 368.180, 31.669], ["M9", 368.180, 33.690], ["M9", 368.180, 116.100], ["M9", 368.180, 118.107], ["M9", 368.180, 120.113], ["M9", 368.180, 122.120], ["M9", 368.180, 124.127], ["M9", 368.180, 126.133], ["M9", 368.180, 128.140], ["M9", 368.180, 130.147], ["M9", 368.180, 132.153], ["M9", 368.180, 134.160], ["M9", 331.780, 66.000], ["M9", 331.780, 68.000], ["M9", 331.780, 70.000], ["M9", 331.780, 72.000], ["M9", 331.780, 74.000], ["M9", 331.780, 76.000], ["M9", 331.780, 78.000], ["M9", 331.780, 80.000], ["M9", 331.780, 82.000], ["M9", 331.780, 84.000], ["M9", 326.580, 66.000], ["M9", 326.580, 68.000], ["M9", 326.580, 70.000], ["M9", 326.580, 72.000], ["M9", 326.580, 74.000], ["M9", 326.580, 76.000], ["M9", 326.580, 78.000], ["M9", 326.580, 80.000], ["M9", 326.580, 82.000], ["M9", 326.580, 84.000], ["M9", 321.380, 66.000], ["M9", 321.380, 68.000], ["M9", 321.380, 70.000], ["M9", 321.380, 72.000], ["M9", 321.380, 74.000], ["M9", 321.380, 76.000], ["M9", 321.380, 78.000], ["M9", 321.380, 80.000], ["M9", 321.380, 82.000], ["M9", 321.380, 84.000], ["M9", 316.180, 66.000], ["M9", 316.180, 68.000], ["M9", 316.180, 70.000], ["M9", 316.180, 72.000], ["M9", 316.180, 74.000], ["M9", 316.180, 76.000], ["M9", 316.180, 78.000], ["M9", 316.180, 80.000], ["M9", 316.180, 82.000], ["M9", 316.180, 84.000], ["M9", 284.980, 15.504], ["M9", 284.980, 17.525], ["M9", 284.980, 19.545], ["M9", 284.980, 21.566], ["M9", 284.980, 23.587], ["M9", 284.980, 25.607], ["M9", 284.980, 27.628], ["M9", 284.980, 29.649], ["M9", 284.980, 31.669], ["M9", 284.980, 33.690], ["M9", 284.980, 116.100], ["M9", 284.980, 118.107], ["M9", 284.980, 120.113], ["M9", 284.980, 122.120], ["M9", 284.980, 124.127], ["M9", 284.980, 126.133], ["M9", 284.980, 128.140], ["M9", 284.980, 130.147], ["M9", 284.980, 132.153], ["M9", 284.980, 134.160], ["M9", 279.780, 15.504], ["M9", 279.780, 17.525], ["M9", 279.780, 19.545], ["M9", 279.780, 21.566], ["M9", 279.780, 23.587], ["M9", 279.780, 25.607], ["M9", 279.780, 27.628], ["M9", 279.780, 29.649], ["M9", 279.780, 31.669], ["M9", 279.780, 33.690], ["M9", 279.780, 116.100], ["M9", 279.780, 118.107], ["M9", 279.780, 120.113], ["M9", 279.780, 122.120], ["M9", 279.780, 124.127], ["M9", 279.780, 126.133], ["M9", 279.780, 128.140], ["M9", 279.780, 130.147], ["M9", 279.780, 132.153], ["M9", 279.780, 134.160], ["M9", 274.580, 15.504], ["M9", 274.580, 17.525], ["M9", 274.580, 19.545], ["M9", 274.580, 21.566], ["M9", 274.580, 23.587], ["M9", 274.580, 25.607], ["M9", 274.580, 27.628], ["M9", 274.580, 29.649], ["M9", 274.580, 31.669], ["M9", 274.580, 33.690], ["M9", 274.580, 116.100], ["M9", 274.580, 118.107], ["M9", 274.580, 120.113], ["M9", 274.580, 122.120], ["M9", 274.580, 124.127], ["M9", 274.580, 126.133], ["M9", 274.580, 128.140], ["M9", 274.580, 130.147], ["M9", 274.580, 132.153], ["M9", 274.580, 134.160], ["M9", 269.380, 15.504], ["M9", 269.380, 17.525], ["M9", 269.380, 19.545], ["M9", 269.380, 21.566], ["M9", 269.380, 23.587], ["M9", 269.380, 25.607], ["M9", 269.380, 27.628], ["M9", 269.380, 29.649], ["M9", 269.380, 31.669], ["M9", 269.380, 33.690], ["M9", 269.380, 116.100], ["M9", 269.380, 118.107], ["M9", 269.380, 120.113], ["M9", 269.380, 122.120], ["M9", 269.380, 124.127], ["M9", 269.380, 126.133], ["M9", 269.380, 128.140], ["M9", 269.380, 130.147], ["M9", 269.380, 132.153], ["M9", 269.380, 134.160], ["M9", 232.980, 66.000], ["M9", 232.980, 68.000], ["M9", 232.980, 70.000], ["M9", 232.980, 72.000], ["M9", 232.980, 74.000], ["M9", 232.980, 76.000], ["M9", 232.980, 78.000], ["M9", 232.980, 80.000], ["M9", 232.980, 82.000], ["M9", 232.980, 84.000], ["M9", 227.780, 66.000], ["M9", 227.780, 68.000], ["M9", 227.780, 70.000], ["M9", 227.780, 72.000], ["M9", 227.780, 74.000], ["M9", 227.780, 76.000], ["M9", 227.780, 78.000], ["M9", 227.780, 80.000], ["M9", 227.780, 82.000], ["M9", 227.780, 84.000], ["M9", 222.580, 66.000], ["M9", 222.580, 68.000], ["M9", 222.580, 70.000], ["M9", 222.580, 72.000], ["M9", 222.580, 74.000], ["M9", 222.580, 76.000], ["M9", 222.580, 78.000], ["M9", 222.580, 80.000], ["M9", 222.580, 82.000], ["M9", 222.580, 84.000], ["M9", 217.380, 66.000], ["M9", 217.380, 68.000], ["M9", 217.380, 70.000], ["M9", 217.380, 72.000], ["M9", 217.380, 74.000], ["M9", 217.380, 76.000], ["M9", 217.380, 78.000], ["M9", 217.380, 80.000], ["M9", 217.380, 82.000], ["M9", 217.380, 84.000], ["M9", 180.980, 15.504], ["M9", 180.980, 17.525], ["M9", 180.980, 19.545], ["M9", 180.980, 21.566], ["M9", 180.980, 23.587], ["M9", 180.980, 25.607], ["M9", 180.980, 27.628], ["M9", 180.980, 29.649], ["M9", 180.980, 31.669], ["M9", 180.980, 33.690], ["M9", 180.980, 116.100], ["M9", 180.980, 118.107], ["M9", 180.980, 120.113], ["M9", 180.980, 122.120], ["M9", 180.980, 124.127], ["M9", 180.980, 126.133], ["M9", 180.980, 128.140], ["M9", 180.980, 130.147], ["M9", 180.980, 132.153], ["M9", 180.980, 134.160], ["M9", 175.780, 15.504], ["M9", 175.780, 17.525], ["M9", 175.780, 19.545], ["M9", 175.780, 21.566], ["M9", 175.780, 23.587], ["M9", 175.780, 25.607], ["M9", 175.780, 27.628], ["M9", 175.780, 29.649], ["M9", 175.780, 31.669], ["M9", 175.780, 33.690], ["M9", 175.780, 116.100], ["M9", 175.780, 118.107], ["M9", 175.780, 120.113], ["M9", 175.780, 122.120], ["M9", 175.780, 124.127], ["M9", 175.780, 126.133], ["M9", 175.780, 128.140], ["M9", 175.780, 130.147], ["M9", 175.780, 132.153], ["M9", 175.780, 134.160], ["M9", 170.580, 15.504], ["M9", 170.580, 17.525], ["M9", 170.580, 19.545], ["M9", 170.580, 21.566], ["M9", 170.580, 23.587], ["M9", 170.580, 25.607], ["M9", 170.580, 27.628], ["M9", 170.580, 29.649], ["M9", 170.580, 31.669], ["M9", 170.580, 33.690], ["M9", 170.580, 116.100], ["M9", 170.580, 118.107], ["M9", 170.580, 120.113], ["M9", 170.580, 122.120], ["M9", 170.580, 124.127], ["M9", 170.580, 126.133], ["M9", 170.580, 128.140], ["M9", 170.580, 130.147], ["M9", 170.580, 132.153], ["M9", 170.580, 134.160], ["M9", 165.380, 15.504], ["M9", 165.380, 17.525], ["M9", 165.380, 19.545], ["M9", 165.380, 21.566], ["M9", 165.380, 23.587], ["M9", 165.380, 25.607], ["M9", 165.380, 27.628], ["M9", 165.380, 29.649], ["M9", 165.380, 31.669], ["M9", 165.380, 33.690], ["M9", 165.380, 116.100], ["M9", 165.380, 118.107], ["M9", 165.380, 120.113], ["M9", 165.380, 122.120], ["M9", 165.380, 124.127], ["M9", 165.380, 126.133], ["M9", 165.380, 128.140], ["M9", 165.380, 130.147], ["M9", 165.380, 132.153], ["M9", 165.380, 134.160], ["M9", 134.180, 66.000], ["M9", 134.180, 68.000], ["M9", 134.180, 70.000], ["M9", 134.180, 72.000], ["M9", 134.180, 74.000], ["M9", 134.180, 76.000], ["M9", 134.180, 78.000], ["M9", 134.180, 80.000], ["M9", 134.180, 82.000], ["M9", 134.180, 84.000], ["M9", 128.980, 66.000], ["M9", 128.980, 68.000], ["M9", 128.980, 70.000], ["M9", 128.980, 72.000], ["M9", 128.980, 74.000], ["M9", 128.980, 76.000], ["M9", 128.980, 78.000], ["M9", 128.980, 80.000], ["M9", 128.980, 82.000], ["M9", 128.980, 84.000], ["M9", 123.780, 66.000], ["M9", 123.780, 68.000], ["M9", 123.780, 70.000], ["M9", 123.780, 72.000], ["M9", 123.780, 74.000], ["M9", 123.780, 76.000], ["M9", 123.780, 78.000], ["M9", 123.780, 80.000], ["M9", 123.780, 82.000], ["M9", 123.780, 84.000], ["M9", 118.580, 66.000], ["M9", 118.580, 68.000], ["M9", 118.580, 70.000], ["M9", 118.580, 72.000], ["M9", 118.580, 74.000], ["M9", 118.580, 76.000], ["M9", 118.580, 78.000], ["M9", 118.580, 80.000], ["M9", 118.580, 82.000], ["M9", 118.580, 84.000], ["M9", 82.180, 15.504], ["M9", 82.180, 17.525], ["M9", 82.180, 19.545], ["M9", 82.180, 21.566], ["M9", 82.180, 23.587], ["M9", 82.180, 25.607], ["M9", 82.180, 27.628], ["M9", 82.180, 29.649], ["M9", 82.180, 31.669], ["M9", 82.180, 33.690], ["M9", 82.180, 116.100], ["M9", 82.180, 118.107], ["M9", 82.180, 120.113], ["M9", 82.180, 122.120], ["M9", 82.180, 124.127], ["M9", 82.180, 126.133], ["M9", 82.180, 128.140], ["M9", 82.180, 130.147], ["M9", 82.180, 132.153], ["M9", 82.180, 134.160], ["M9", 76.980, 15.504], ["M9", 76.980, 17.525], ["M9", 76.980, 19.545], ["M9", 76.980, 21.566], ["M9", 76.980, 23.587], ["M9", 76.980, 25.607], ["M9", 76.980, 27.628], ["M9", 76.980, 29.649], ["M9", 76.980, 31.669], ["M9", 76.980, 33.690], ["M9", 76.980, 116.100], ["M9", 76.980, 118.107], ["M9", 76.980, 120.113], ["M9", 76.980, 122.120], ["M9", 76.980, 124.127], ["M9", 76.980, 126.133], ["M9", 76.980, 128.140], ["M9", 76.980, 130.147], ["M9", 76.980, 132.153], ["M9", 76.980, 134.160], ["M9", 71.780, 15.504], ["M9", 71.780, 17.525], ["M9", 71.780, 19.545], ["M9", 71.780, 21.566], ["M9", 71.780, 23.587], ["M9", 71.780, 25.607], ["M9", 71.780, 27.628], ["M9", 71.780, 29.649], ["M9", 71.780, 31.669], ["M9", 71.780, 33.690], ["M9", 71.780, 116.100], ["M9", 71.780, 118.107], ["M9", 71.780, 120.113], ["M9", 71.780, 122.120], ["M9", 71.780, 124.127], ["M9", 71.780, 126.133], ["M9", 71.780, 128.140], ["M9", 71.780, 130.147], ["M9", 71.780, 132.153], ["M9", 71.780, 134.160], ["M9", 66.580, 15.504], ["M9", 66.580, 17.525], ["M9", 66.580, 19.545], ["M9", 66.580, 21.566], ["M9", 66.580, 23.587], ["M9", 66.580, 25.607], ["M9", 66.580, 27.628], ["M9", 66.580, 29.649], ["M9", 66.580, 31.669], ["M9", 66.580, 33.690], ["M9", 66.580, 116.100], ["M9", 66.580, 118.107], ["M9", 66.580, 120.113], ["M9", 66.580, 122.120], ["M9", 66.580, 124.127], ["M9", 66.580, 126.133], ["M9", 66.580, 128.140], ["M9", 66.580, 130.147], ["M9", 66.580, 132.153], ["M9", 66.580, 134.160], ["M9", 30.180, 66.000], ["M9", 30.180, 68.000], ["M9", 30.180, 70.000], ["M9", 30.180, 72.000], ["M9", 30.180, 74.000], ["M9", 30.180, 76.000], ["M9", 30.180, 78.000], ["M9", 30.180, 80.000], ["M9", 30.180, 82.000], ["M9", 30.180, 84.000], ["M9", 24.980, 66.000], ["M9", 24.980, 68.000], ["M9", 24.980, 70.000], ["M9", 24.980, 72.000], ["M9", 24.980, 74.000], ["M9", 24.980, 76.000], ["M9", 24.980, 78.000], ["M9", 24.980, 80.000], ["M9", 24.980, 82.000], ["M9", 24.980, 84.000], ["M9", 19.780, 66.000], ["M9", 19.780, 68.000], ["M9", 19.780, 70.000], ["M9", 19.780, 72.000], ["M9", 19.780, 74.000], ["M9", 19.780, 76.000], ["M9", 19.780, 78.000], ["M9", 19.780, 80.000], ["M9", 19.780, 82.000], ["M9", 19.780, 84.000]]
