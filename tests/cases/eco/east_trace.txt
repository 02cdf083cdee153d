1722 1 0000000089f40000
1726 1 0000000089d40000
1728 1 0000000089b40000
1732 1 0000000089940000
1734 1 0000000089740000
1738 1 0000000089540000
1740 1 0000000089340000
1744 1 0000000089140000
1746 1 99f4000088f40000
1748 1 99d4000000000000
1750 1 0000000088d40000
1752 1 99b4000088b40000
1754 1 9994000000000000
1756 1 0000000088940000
1758 1 9974000088740000
1760 1 9953000000000000
1762 1 0000000088540000
1764 1 9933000088340000
1766 1 9913000000000000
1768 1 0000000088140000
1769 1 00000000a9f40000
1770 1 98f3000087f40000
1771 1 00000000a9d40000
1772 1 98d2ffee00000000
1774 1 0000000087d40000
1775 1 00000000a9b40000
1776 1 98b2000087b40000
1777 1 00000000a9940000
1778 1 9892000000000000
1780 1 0000000087940000
1781 1 00000000a9740000
1782 1 9872000087740000
1783 1 00000000a9540000
1784 1 9852000000000000
1786 1 0000000087540000
1787 1 00000000a9340000
1788 1 9831000087340000
1789 1 00000000a9140000
1790 1 9811000000000000
1792 1 0000000087140000
1793 1 00000000a8f40000
1794 1 97f1000086f40000
1795 1 00000000a8d40000
1796 1 97d1000000000000
1798 1 0000000086d40000
1799 1 00000000a8b40000
1800 1 97b1000086b40000
1801 1 00000000a8940000
1802 1 9791000000000000
1804 1 0000000086940000
1805 1 00000000a8740000
1806 1 9771000086740000
1807 1 00000000a8540000
1808 1 9751000000000000
1810 1 0000000086540000
1811 1 00000000a8340000
1812 1 9731000086340000
1813 1 00000000a8140000
1814 1 9711000000000000
1816 1 0000000086140000
1817 1 00000000a7f40000
1818 1 96f1000085f40000
1819 1 b9f40000a7d40000
1820 1 96d1000000000000
1821 1 b9d4ffff00000000
1822 1 0000000085d40000
1823 1 00000000a7b3ffe2
1824 1 96b0ffff85b30000
1825 1 b9b4fffca793fffc
1826 1 968fffd400000000
1827 1 b994ffef00000000
1828 1 0000000085920000
1829 1 00000000a773ffff
1830 1 966fffff85720000
1831 1 b974ffe2a7530000
1832 1 964e000000000000
1833 1 b954ffd900000000
1834 1 0000000085510000
1835 1 00000000a7330000
1836 1 962effeb85300000
1837 1 b934ffd7a7130000
1838 1 960effd400000000
1839 1 b914ffd600000000
1840 1 0000000085100000
1841 1 00000000a6f30000
1842 1 95edffe284f00000
1843 1 b8f3ffd4a6d30000
1844 1 95ccffd400000000
1845 1 b8d3ffd800000000
1846 1 0000000084d00000
1847 1 00000000a6b30000
1848 1 95acffff84b00000
1849 1 b8b3ffdba6930000
1850 1 958b000000000000
1851 1 b893ffde00000000
1852 1 0000000084900000
1853 1 00000000a6730000
1854 1 956b0000846fffff
1855 1 b873ffe1a652ffff
1856 1 954bffff00000000
1857 1 b853ffe200000000
1858 1 00000000844f0000
1859 1 00000000a632ffdd
1860 1 952afff9842effe2
1861 1 b833ffe4a611ffff
1862 1 950a000000000000
1863 1 b813ffe500000000
1864 1 00000000840c0000
1865 1 00000000a5f00000
1866 1 94e9000083eb0000
1867 1 b7f3ffe6a5d00000
1868 1 94c9000000000000
1869 1 b7d3ffe600000000
1870 1 0000000083cb0000
1871 1 00000000a5af0000
1872 1 94a9000083ab0000
1873 1 b7b3ffe9a58f0000
1874 1 9489000000000000
1875 1 b793ffec00000000
1876 1 00000000838b0000
1877 1 00000000a56f0000
1878 1 94690000836a0000
1879 1 b773fff1a54f0000
1880 1 9449000000000000
1881 1 b753fff800000000
1882 1 000000008349ffff
1883 1 00000000a52f0000
1884 1 9428fffd8329ffe4
1885 1 b733fffaa50f0000
1886 1 9407ffef00000000
1887 1 b713fffb00000000
1888 1 000000008308fff9
1889 1 00000000a4ef0000
1890 1 93e7000082e8fffb
1891 1 b6f3fffda4cf0000
1892 1 93c6000000000000
1893 1 b6d3ffff00000000
1894 1 0000000082c80000
1895 1 00000000a4ae0000
1896 1 93a6000082a7fffb
1897 1 b6b3ffffa48d0000
1898 1 9386000000000000
1899 1 b693000000000000
1900 1 000000008287fffd
1901 1 00000000a46c0000
1902 1 9365ffff82670000
1903 1 b673ffffa44c0000
1904 1 9344ffff00000000
1905 1 b651000000000000
1906 1 0000000082470000
1907 1 00000000a42bffec
1908 1 9324ffff82250000
1909 1 b630ffd7a40b0000
1910 1 9304000000000000
1911 1 b610ffe800000000
1912 1 0000000082030000
1913 1 00000000a3eb0000
1914 1 92e4000081e30000
1915 1 b5efffe7a3cb0000
1916 1 92c4000000000000
1917 1 b5cfffea00000000
1918 1 0000000081c30000
1919 1 00000000a3aa0000
1920 1 92a4000081a30000
1921 1 b5aeffd3a3890000
1922 1 9283000000000000
1923 1 b58effee00000000
1924 1 0000000081830000
1925 1 00000000a3690000
1926 1 9263000081620000
1927 1 b56efff8a3490000
1928 1 9243000000000000
1929 1 b54efffa00000000
1930 1 0000000081420000
1931 1 00000000a3290000
1932 1 9223000081210000
1933 1 b52efffda3090000
1934 1 9203000000000000
1935 1 b50effff00000000
1936 1 0000000081000000
1937 1 00000000a2e90000
1938 1 91e3000080e00000
1939 1 b4ee0000a2c90000
1940 1 91c2ffda00000000
1941 1 b4cd000000000000
1942 1 0000000080c00000
1943 1 00000000a2a90000
1944 1 91a2ffe680a00000
1945 1 b4adffffa289fff3
1946 1 9182ffff00000000
1947 1 b48cffff00000000
1948 1 0000000080800000
1949 1 00000000a268fff3
1950 1 9162000080600000
1951 1 b46b0000a2480000
1952 1 9142000000000000
1953 1 b44b000000000000
1954 1 0000000080400000
1955 1 00000000a227fffe
1956 1 9122000080200000
1957 1 b42bfffea207ffe2
1958 1 9102000000000000
1959 1 b40bfff000000000
1960 1 0000000080000000
1961 1 00000000a1e60000
1962 1 90e2000000000000
1963 1 b3e90000a1c60000
1964 1 90c2000000000000
1965 1 b3c9000000000000
1967 1 00000000a1a60000
1968 1 90a1000000000000
1969 1 b3a80000a185fff5
1970 1 9081000000000000
1971 1 b388000000000000
1973 1 00000000a1640000
1974 1 9061ffff00000000
1975 1 b3680000a1430000
1976 1 9040fff600000000
1977 1 b348000000000000
1979 1 00000000a1230000
1980 1 9020ffff00000000
1981 1 b3280000a1030000
1982 1 9000000000000000
1983 1 b308000000000000
1985 1 00000000a0e30000
1987 1 b2e80000a0c20000
1989 1 b2c7000000000000
1991 1 00000000a0a20000
1993 1 b2a60000a0820000
1995 1 b286000000000000
1997 1 00000000a0610000
1999 1 b2660000a0400000
2001 1 b245000000000000
2003 1 00000000a0200000
2005 1 b225ffdda0000000
2007 1 b204fff300000000
2011 1 b1e3ffdf00000000
2013 1 b1c3fff500000000
2017 1 b1a3fffb00000000
2019 1 b183fffd00000000
2023 1 b163000000000000
2025 1 b142000000000000
2029 1 b122000000000000
2031 1 b102000000000000
2035 1 b0e1000000000000
2037 1 b0c1000000000000
2041 1 b0a0000000000000
2043 1 b080000000000000
2047 1 b060000000000000
2049 1 b040000000000000
2053 1 b020000000000000
2055 1 b000000000000000
2212 1 0000000089f20000
2216 1 0000000089d2fffe
2218 1 0000000089b1fffe
2222 1 0000000089910000
2224 1 0000000089710000
2228 1 0000000089510000
2230 1 0000000089300000
2234 1 0000000089100000
2236 1 99f4000088f00000
2238 1 99d4000000000000
2240 1 0000000088d00000
2242 1 99b4000088b00000
2244 1 9994000000000000
2246 1 0000000088900000
2248 1 9974ffff88700000
2250 1 9954fffb00000000
2252 1 0000000088500000
2254 1 9933ffdf88300000
2256 1 9912000000000000
2258 1 0000000088100000
2259 1 00000000a9f40000
2260 1 98f2000087f00000
2261 1 00000000a9d40000
2262 1 98d2000000000000
2264 1 0000000087d00000
2265 1 00000000a9b40000
2266 1 98b2000087b00000
2267 1 00000000a9940000
2268 1 9892000000000000
2270 1 0000000087900000
2271 1 00000000a9740000
2272 1 98720000876ffff9
2273 1 00000000a9540000
2274 1 9851000000000000
2276 1 00000000874f0000
2277 1 00000000a9340000
2278 1 98310000872e0000
2279 1 00000000a9140000
2280 1 980f000000000000
2282 1 00000000870efff9
2283 1 00000000a8f30000
2284 1 97ee000086edfffb
2285 1 00000000a8d20000
2286 1 97ce000000000000
2288 1 0000000086cd0000
2289 1 00000000a8b20000
2290 1 97ae000086ad0000
2291 1 00000000a8920000
2292 1 978e000000000000
2294 1 00000000868d0000
2295 1 00000000a8720000
2296 1 976e0000866d0000
2297 1 00000000a8520000
2298 1 974e000000000000
2300 1 00000000864d0000
2301 1 00000000a8320000
2302 1 972e0000862d0000
2303 1 00000000a8120000
2304 1 970e000000000000
2306 1 00000000860d0000
2307 1 00000000a7f20000
2308 1 96ee000085ed0000
2309 1 b9f10000a7d10000
2310 1 96ce000000000000
2311 1 b9d1000000000000
2312 1 0000000085cd0000
2313 1 00000000a7b10000
2314 1 96ae000085ad0000
2315 1 b9b10000a7910000
2316 1 968efff300000000
2317 1 b991000000000000
2318 1 00000000858d0000
2319 1 00000000a7710000
2320 1 966d0000856d0000
2321 1 b9710000a7510000
2322 1 964c000000000000
2323 1 b950000000000000
2324 1 00000000854d0000
2325 1 00000000a7310000
2326 1 962c0000852c0000
2327 1 b9300000a7110000
2328 1 960c000000000000
2329 1 b910000000000000
2330 1 00000000850c0000
2331 1 00000000a6f00000
2332 1 95ec000084eb0000
2333 1 b8f00000a6d00000
2334 1 95cb000000000000
2335 1 b8d0000000000000
2336 1 0000000084cb0000
2337 1 00000000a6b00000
2338 1 95ab000084ab0000
2339 1 b8afffffa6900000
2340 1 958b000000000000
2341 1 b88f000000000000
2342 1 00000000848b0000
2343 1 00000000a66f0000
2344 1 956b0000846b0000
2345 1 b86f0000a64f0000
2346 1 954b000000000000
2347 1 b84f000000000000
2348 1 00000000844b0000
2349 1 00000000a62f0000
2350 1 952b0000842a0000
2351 1 b82f0000a60f0000
2352 1 950b000000000000
2353 1 b80f000000000000
2354 1 00000000840a0000
2355 1 00000000a5ef0000
2356 1 94ebfffe83ea0000
2357 1 b7ef0000a5ce0000
2358 1 94cbfffc00000000
2359 1 b7cf000000000000
2360 1 0000000083ca0000
2361 1 00000000a5aefffa
2362 1 94a9000083aa0000
2363 1 b7af0000a58effed
2364 1 9488000000000000
2365 1 b78ffffd00000000
2366 1 00000000838a0000
2367 1 00000000a56effde
2368 1 94680000836a0000
2369 1 b76ffff8a54dfffb
2370 1 9447ffee00000000
2371 1 b74e000000000000
2372 1 00000000834a0000
2373 1 00000000a52d0000
2374 1 9427fffc832a0000
2375 1 b72d0000a50d0000
2376 1 9407ffff00000000
2377 1 b70d000000000000
2378 1 00000000830a0000
2379 1 00000000a4ed0000
2380 1 93e7000082ea0000
2381 1 b6ed0000a4cd0000
2382 1 93c6000000000000
2383 1 b6cd000000000000
2384 1 0000000082c80000
2385 1 00000000a4ad0000
2386 1 93a6000082a80000
2387 1 b6ad0000a48d0000
2388 1 9386000000000000
2389 1 b68d000000000000
2390 1 0000000082880000
2391 1 00000000a46c0000
2392 1 936600008267ffe5
2393 1 b66d0000a44b0000
2394 1 9345000000000000
2395 1 b64d000000000000
2396 1 0000000082470000
2397 1 00000000a42bfff5
2398 1 9325fff382270000
2399 1 b62d0000a40bffe3
2400 1 9305ffe500000000
2401 1 b60c000000000000
2402 1 0000000082070000
2403 1 00000000a3eaffda
2404 1 92e5ffd781e60000
2405 1 b5ec0000a3cafff3
2406 1 92c4ffd700000000
2407 1 b5cc000000000000
2408 1 0000000081c50000
2409 1 00000000a3aa0000
2410 1 92a4ffe681a40000
2411 1 b5ac0000a3890000
2412 1 9284fff100000000
2413 1 b58c000000000000
2414 1 0000000081840000
2415 1 00000000a3680000
2416 1 9264fffa81640000
2417 1 b56c0000a3480000
2418 1 9243ffff00000000
2419 1 b54c000000000000
2420 1 0000000081440000
2421 1 00000000a3270000
2422 1 9222000081240000
2423 1 b52bffffa3060000
2424 1 9202000000000000
2425 1 b50affff00000000
2426 1 0000000081030000
2427 1 00000000a2e60000
2428 1 91e2000080e30000
2429 1 b4e90000a2c6fffe
2430 1 91c2000000000000
2431 1 b4c9000000000000
2432 1 0000000080c30000
2433 1 00000000a2a5ffef
2434 1 91a2000080a30000
2435 1 b4a90000a2850000
2436 1 9182000000000000
2437 1 b489000000000000
2438 1 0000000080830000
2439 1 00000000a2650000
2440 1 9162000080620000
2441 1 b4690000a2450000
2442 1 9142000000000000
2443 1 b449000000000000
2444 1 0000000080420000
2445 1 00000000a2250000
2446 1 9122000080200000
2447 1 b4290000a2050000
2448 1 9101000000000000
2449 1 b408000000000000
2450 1 0000000080000000
2451 1 00000000a1e50000
2452 1 90e1000000000000
2453 1 b3e80000a1c3fff6
2454 1 90c1000000000000
2455 1 b3c8000000000000
2457 1 00000000a1a30000
2458 1 90a1000000000000
2459 1 b3a80000a1820000
2460 1 9081000000000000
2461 1 b388000000000000
2463 1 00000000a1620000
2464 1 9061000000000000
2465 1 b3680000a1410000
2466 1 9041000000000000
2467 1 b348000000000000
2469 1 00000000a1210000
2470 1 9020000000000000
2471 1 b3280000a1010000
2472 1 9000000000000000
2473 1 b307000000000000
2475 1 00000000a0e00000
2477 1 b2e70000a0c00000
2479 1 b2c7000000000000
2481 1 00000000a0a00000
2483 1 b2a70000a0800000
2485 1 b287000000000000
2487 1 00000000a0600000
2489 1 b2670000a0400000
2491 1 b246000000000000
2493 1 00000000a0200000
2495 1 b2260000a0000000
2497 1 b206000000000000
2501 1 b1e5000000000000
2503 1 b1c5000000000000
2507 1 b1a5000000000000
2509 1 b184000000000000
2513 1 b164000000000000
2515 1 b144000000000000
2519 1 b124000000000000
2521 1 b104ffff00000000
2525 1 b0e4fffd00000000
2527 1 b0c4fff800000000
2531 1 b0a4ffd500000000
2533 1 b083ffe500000000
2537 1 b062000000000000
2539 1 b041fff100000000
2543 1 b020000000000000
2545 1 b000000000000000
2702 1 0000000089f40000
2706 1 0000000089d40000
2708 1 0000000089b40000
2712 1 0000000089940000
2714 1 0000000089740000
2718 1 0000000089540000
2720 1 0000000089340000
2724 1 0000000089140000
2726 1 99f4fffd88f40000
2728 1 99d4ffe500000000
2730 1 0000000088d40000
2732 1 99b3ffe688b40000
2734 1 9993000000000000
2736 1 0000000088940000
2738 1 9972000088740000
2740 1 9951fffd00000000
2742 1 0000000088540000
2744 1 9931fffb88340000
2746 1 9911fff500000000
2748 1 0000000088130000
2749 1 00000000a9f40000
2750 1 98f1ffee87f3fffd
2751 1 00000000a9d40000
2752 1 98d1ffe600000000
2754 1 0000000087d20000
2755 1 00000000a9b40000
2756 1 98b1ffdb87b20000
2757 1 00000000a9940000
2758 1 9890ffd800000000
2760 1 0000000087920000
2761 1 00000000a9740000
2762 1 9870ffe587700000
2763 1 00000000a9540000
2764 1 9850ffee00000000
2766 1 0000000087500000
2767 1 00000000a9340000
2768 1 9830fff787300000
2769 1 00000000a9140000
2770 1 9810000000000000
2772 1 0000000087100000
2773 1 00000000a8f40000
2774 1 97ef000086f00000
2775 1 00000000a8d40000
2776 1 97cf000000000000
2778 1 0000000086cf0000
2779 1 00000000a8b40000
2780 1 97af000086af0000
2781 1 00000000a8940000
2782 1 978f000000000000
2784 1 00000000868f0000
2785 1 00000000a8740000
2786 1 976f0000866f0000
2787 1 00000000a8540000
2788 1 974e000000000000
2790 1 00000000864f0000
2791 1 00000000a8340000
2792 1 972e0000862f0000
2793 1 00000000a8140000
2794 1 970e000000000000
2796 1 00000000860f0000
2797 1 00000000a7f40000
2798 1 96ed000085ef0000
2799 1 b9f4fffca7d40000
2800 1 96cc000000000000
2801 1 b9d2ffe900000000
2802 1 0000000085cffffe
2803 1 00000000a7b40000
2804 1 96ac000085afffe9
2805 1 b9b2ffe3a7940000
2806 1 968bffe500000000
2807 1 b991ffff00000000
2808 1 00000000858fffda
2809 1 00000000a7740000
2810 1 966bfff9856effd6
2811 1 b970ffffa7540000
2812 1 964bfffc00000000
2813 1 b94fffd400000000
2814 1 00000000854effea
2815 1 00000000a7340000
2816 1 962a0000852e0000
2817 1 b92fffe3a7130000
2818 1 960a000000000000
2819 1 b90effd700000000
2820 1 00000000850d0000
2821 1 00000000a6f30000
2822 1 95ea000084ed0000
2823 1 b8eefffaa6d20000
2824 1 95ca000000000000
2825 1 b8cdffff00000000
2826 1 0000000084cd0000
2827 1 00000000a6b2ffdb
2828 1 95aa000084ad0000
2829 1 b8ad0000a690ffe7
2830 1 958a000000000000
2831 1 b88d000000000000
2832 1 00000000848d0000
2833 1 00000000a670fffb
2834 1 95680000846c0000
2835 1 b86d0000a6500000
2836 1 9548fffd00000000
2837 1 b84d000000000000
2838 1 00000000844c0000
2839 1 00000000a6300000
2840 1 9527fff4842c0000
2841 1 b82dfffca6100000
2842 1 9506000000000000
2843 1 b80cfffe00000000
2844 1 00000000840b0000
2845 1 00000000a5ef0000
2846 1 94e6fff383eb0000
2847 1 b7ecfffca5cf0000
2848 1 94c6ffe400000000
2849 1 b7ccfffc00000000
2850 1 0000000083cb0000
2851 1 00000000a5ae0000
2852 1 94a6ffd483ab0000
2853 1 b7acfffba58e0000
2854 1 9485ffd500000000
2855 1 b78cfffb00000000
2856 1 00000000838a0000
2857 1 00000000a56d0000
2858 1 9465ffd9836a0000
2859 1 b76cfff9a54cffd9
2860 1 9445ffd900000000
2861 1 b74cfff500000000
2862 1 0000000083490000
2863 1 00000000a52cffda
2864 1 9425ffd48329fffe
2865 1 b72bfff8a50cffda
2866 1 9404ffd400000000
2867 1 b70a000000000000
2868 1 000000008309fffb
2869 1 00000000a4ecffda
2870 1 93e4ffe482e9fff7
2871 1 b6e90000a4ccffdb
2872 1 93c4fff300000000
2873 1 b6c9000000000000
2874 1 0000000082c9ffef
2875 1 00000000a4acffe0
2876 1 93a4000082a9ffe6
2877 1 b6a90000a48cffed
2878 1 9383000000000000
2879 1 b689000000000000
2880 1 000000008289ffd5
2881 1 00000000a46c0000
2882 1 936300008268ffea
2883 1 b6680000a44b0000
2884 1 9343000000000000
2885 1 b648000000000000
2886 1 0000000082480000
2887 1 00000000a42b0000
2888 1 9323000082270000
2889 1 b628ffe3a40bfffc
2890 1 9303fff400000000
2891 1 b607fffa00000000
2892 1 0000000082070000
2893 1 00000000a3e90000
2894 1 92e3ffe881e70000
2895 1 b5e70000a3c9fffa
2896 1 92c2fffb00000000
2897 1 b5c7000000000000
2898 1 0000000081c60000
2899 1 00000000a3a8ffff
2900 1 92a2fffe81a50000
2901 1 b5a70000a3870000
2902 1 9282000000000000
2903 1 b587000000000000
2904 1 0000000081850000
2905 1 00000000a3670000
2906 1 9262000081640000
2907 1 b5670000a3470000
2908 1 9242000000000000
2909 1 b547000000000000
2910 1 0000000081430000
2911 1 00000000a3270000
2912 1 9222000081220000
2913 1 b5270000a3060000
2914 1 9202000000000000
2915 1 b506000000000000
2916 1 0000000081020000
2917 1 00000000a2e60000
2918 1 91e2000080e20000
2919 1 b4e6ffeca2c60000
2920 1 91c2000000000000
2921 1 b4c6ffd700000000
2922 1 0000000080c10000
2923 1 00000000a2a50000
2924 1 91a2000080a10000
2925 1 b4a5ffd2a2840000
2926 1 9182000000000000
2927 1 b485ffd200000000
2928 1 0000000080810000
2929 1 00000000a2640000
2930 1 9162000080610000
2931 1 b465ffcda244ffff
2932 1 9142000000000000
2933 1 b444ffc700000000
2934 1 0000000080400000
2935 1 00000000a224ffff
2936 1 9122000080200000
2937 1 b424ffd0a204fffe
2938 1 9102000000000000
2939 1 b404ffd300000000
2940 1 0000000080000000
2941 1 00000000a1e4fffd
2942 1 90e2000000000000
2943 1 b3e4ffcea1c4fffa
2944 1 90c2000000000000
2945 1 b3c3ffdf00000000
2947 1 00000000a1a4fff5
2948 1 90a2000000000000
2949 1 b3a3ffefa184fff1
2950 1 9081000000000000
2951 1 b382ffd400000000
2953 1 00000000a164ffec
2954 1 9061000000000000
2955 1 b362ffe9a144ffe2
2956 1 9041000000000000
2957 1 b342fff400000000
2959 1 00000000a123ffdc
2960 1 9020000000000000
2961 1 b322fff3a103ffe4
2962 1 9000000000000000
2963 1 b302ffed00000000
2965 1 00000000a0e3ffef
2967 1 b2e2ffeaa0c3fffd
2969 1 b2c2ffe200000000
2971 1 00000000a0a30000
2973 1 b2a1ffd6a0820000
2975 1 b281ffed00000000
2977 1 00000000a0610000
2979 1 b261fff5a0410000
2981 1 b241fffe00000000
2983 1 00000000a0210000
2985 1 b2210000a0000000
2987 1 b201000000000000
2991 1 b1e1fffd00000000
2993 1 b1c1ffe400000000
2997 1 b1a0fff600000000
2999 1 b180fffd00000000
3003 1 b160fffd00000000
3005 1 b140fffe00000000
3009 1 b120fffe00000000
3011 1 b100000000000000
3015 1 b0e0000000000000
3017 1 b0c0000000000000
3021 1 b0a0000000000000
3023 1 b080000000000000
3027 1 b060000000000000
3029 1 b040000000000000
3033 1 b020000000000000
3035 1 b000000000000000
3192 1 0000000089f40000
3196 1 0000000089d40000
3198 1 0000000089b40000
3202 1 0000000089940000
3204 1 0000000089740000
3208 1 0000000089540000
3210 1 0000000089340000
3214 1 0000000089140000
3216 1 99f4ffe388f40000
3218 1 99d3000000000000
3220 1 0000000088d30000
3222 1 99b2000088b30000
3224 1 9992000000000000
3226 1 0000000088930000
3228 1 9972000088730000
3230 1 9951000000000000
3232 1 0000000088530000
3234 1 9931000088320000
3236 1 9911000000000000
3238 1 0000000088120000
3239 1 00000000a9f40000
3240 1 98f1000087f20000
3241 1 00000000a9d40000
3242 1 98d1000000000000
3244 1 0000000087d20000
3245 1 00000000a9b40000
3246 1 98b1000087b10000
3247 1 00000000a9940000
3248 1 9891000000000000
3250 1 0000000087910000
3251 1 00000000a9740000
3252 1 98710000876f0000
3253 1 00000000a9540000
3254 1 9850000000000000
3256 1 00000000874f0000
3257 1 00000000a9340000
3258 1 98300000872f0000
3259 1 00000000a9140000
3260 1 9810000000000000
3262 1 00000000870f0000
3263 1 00000000a8f40000
3264 1 97f0000086effffe
3265 1 00000000a8d40000
3266 1 97d0000000000000
3268 1 0000000086cffff8
3269 1 00000000a8b40000
3270 1 97b0000086aefffe
3271 1 00000000a8940000
3272 1 978f000000000000
3274 1 00000000868e0000
3275 1 00000000a8740000
3276 1 976f0000866d0000
3277 1 00000000a8540000
3278 1 974f000000000000
3280 1 00000000864d0000
3281 1 00000000a8340000
3282 1 972f0000862d0000
3283 1 00000000a8130000
3284 1 970e000000000000
3286 1 00000000860c0000
3287 1 00000000a7f30000
3288 1 96ee000085ec0000
3289 1 b9f40000a7d30000
3290 1 96ce000000000000
3291 1 b9d4000000000000
3292 1 0000000085cc0000
3293 1 00000000a7b30000
3294 1 96ad000085ac0000
3295 1 b9b40000a7930000
3296 1 968d000000000000
3297 1 b994000000000000
3298 1 00000000858c0000
3299 1 00000000a7720000
3300 1 966cfffe856c0000
3301 1 b9740000a7510000
3302 1 964bffec00000000
3303 1 b954000000000000
3304 1 00000000854cffff
3305 1 00000000a731ffed
3306 1 962affdb852b0000
3307 1 b9340000a70f0000
3308 1 960afff600000000
3309 1 b914000000000000
3310 1 00000000850b0000
3311 1 00000000a6ef0000
3312 1 95ea000084eb0000
3313 1 b8f40000a6cd0000
3314 1 95c9000000000000
3315 1 b8d3000000000000
3316 1 0000000084cb0000
3317 1 00000000a6ad0000
3318 1 95a9000084aa0000
3319 1 b8b3fff0a68d0000
3320 1 9589000000000000
3321 1 b892fff900000000
3322 1 0000000084880000
3323 1 00000000a66c0000
3324 1 9569000084680000
3325 1 b871ffe8a64c0000
3326 1 9549000000000000
3327 1 b851ffff00000000
3328 1 0000000084480000
3329 1 00000000a62c0000
3330 1 9528000084280000
3331 1 b8300000a60c0000
3332 1 9508fffd00000000
3333 1 b810fffe00000000
3334 1 0000000084080000
3335 1 00000000a5ec0000
3336 1 94e8ffe983e70000
3337 1 b7f0fff9a5cc0000
3338 1 94c7ffff00000000
3339 1 b7d0ffef00000000
3340 1 0000000083c7ffed
3341 1 00000000a5ac0000
3342 1 94a6000083a7ffdd
3343 1 b7afffdaa58c0000
3344 1 9485000000000000
3345 1 b78f000000000000
3346 1 000000008386ffd9
3347 1 00000000a56c0000
3348 1 946500008366ffe7
3349 1 b76f0000a54c0000
3350 1 9445000000000000
3351 1 b74f000000000000
3352 1 000000008346fff4
3353 1 00000000a52c0000
3354 1 9425000083260000
3355 1 b72f0000a50cffff
3356 1 9405000000000000
3357 1 b70f000000000000
3358 1 0000000083050000
3359 1 00000000a4ebfff7
3360 1 93e4000082e50000
3361 1 b6ed0000a4cbfffa
3362 1 93c4000000000000
3363 1 b6cd000000000000
3364 1 0000000082c40000
3365 1 00000000a4abfff0
3366 1 93a4000082a40000
3367 1 b6ac0000a48bffdf
3368 1 9384000000000000
3369 1 b68b000000000000
3370 1 0000000082840000
3371 1 00000000a46affe2
3372 1 936400008263fffb
3373 1 b66b0000a44affec
3374 1 9344000000000000
3375 1 b64b000000000000
3376 1 000000008243ffed
3377 1 00000000a42afffd
3378 1 932400008222ffe8
3379 1 b62b0000a40a0000
3380 1 9304000000000000
3381 1 b60b000000000000
3382 1 000000008202fff6
3383 1 00000000a3e90000
3384 1 92e3ffff81e2fffa
3385 1 b5ea0000a3c9ffed
3386 1 92c3000000000000
3387 1 b5ca000000000000
3388 1 0000000081c2fffd
3389 1 00000000a3a8ffff
3390 1 92a3000081a2ffff
3391 1 b5aa0000a387ffe9
3392 1 9283000000000000
3393 1 b589000000000000
3394 1 0000000081820000
3395 1 00000000a3670000
3396 1 9263000081620000
3397 1 b5690000a3460000
3398 1 9243000000000000
3399 1 b549000000000000
3400 1 0000000081420000
3401 1 00000000a3250000
3402 1 9223000081220000
3403 1 b528fff1a3050000
3404 1 9203000000000000
3405 1 b508000000000000
3406 1 0000000081020000
3407 1 00000000a2e50000
3408 1 91e3000080e20000
3409 1 b4e80000a2c5fffd
3410 1 91c3000000000000
3411 1 b4c8000000000000
3412 1 0000000080c10000
3413 1 00000000a2a40000
3414 1 91a3000080a10000
3415 1 b4a80000a2830000
3416 1 9183000000000000
3417 1 b486ffff00000000
3418 1 0000000080810000
3419 1 00000000a2630000
3420 1 9163000080610000
3421 1 b4660000a2430000
3422 1 9143000000000000
3423 1 b446000000000000
3424 1 0000000080410000
3425 1 00000000a2230000
3426 1 9123000080210000
3427 1 b4250000a203ffee
3428 1 9103fff900000000
3429 1 b405000000000000
3430 1 0000000080000000
3431 1 00000000a1e3ffed
3432 1 90e2000000000000
3433 1 b3e50000a1c3ffed
3434 1 90c1000000000000
3435 1 b3c5000000000000
3437 1 00000000a1a3ffed
3438 1 90a1000000000000
3439 1 b3a40000a183ffed
3440 1 9081000000000000
3441 1 b384fff300000000
3443 1 00000000a163ffed
3444 1 9060000000000000
3445 1 b364ffe4a143ffed
3446 1 9040000000000000
3447 1 b344ffd400000000
3449 1 00000000a123ffec
3450 1 9020000000000000
3451 1 b323ffd5a103ffea
3452 1 9000000000000000
3453 1 b303ffd900000000
3455 1 00000000a0e3ffea
3457 1 b2e3ffd9a0c3ffea
3459 1 b2c3ffd400000000
3461 1 00000000a0a3ffde
3463 1 b2a2ffd4a083ffc7
3465 1 b282ffe400000000
3467 1 00000000a062ffd7
3469 1 b262fff3a042ffdd
3471 1 b242000000000000
3473 1 00000000a022ffe3
3475 1 b2210000a000ffee
3477 1 b200000000000000
3481 1 b1e0000000000000
3483 1 b1c0000000000000
3487 1 b1a0000000000000
3489 1 b180000000000000
3493 1 b160000000000000
3495 1 b140000000000000
3499 1 b120000000000000
3501 1 b100000000000000
3505 1 b0e0000000000000
3507 1 b0c0000000000000
3511 1 b0a0000000000000
3513 1 b080000000000000
3517 1 b060000000000000
3519 1 b040000000000000
3523 1 b020000000000000
3525 1 b000000000000000
